Run 12r: release run of release 1.2
===================================

Run 12r is one ``make signoff PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_TOP_JOBS=10`` from a clean checkout of commit ``a4fc61c`` with an
empty build folder. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the partition and then on the top with ``--record``,
every own check and the hand-off views, in 48 minutes, and exited 0.

::

  SIGNOFF PASS frl_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS frl_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  PASS check_levels: utilization 50.8%, widest channel 9.72 um, SLVT 4.1% / 1.0%, signals to M5 / M7
  PASS flat timing: setup WNS 62.8 ps (slow), hold WNS 3.8 ps (fast), skew 82.0 ps, shift skew 82.0 ps;
       clock gate enables 246.6 ps setup, 66.5 ps hold; with the coupling bound 5.7 ps setup,
       7.2 ps hold; bus input hold 3.8 ps (fast)
  PASS flat IR drop: VDD 2.57%, VSS 2.67%, limit 3%
  PASS scan shift frl_chan: 4 chains, 6006 flops shifted with length and parity as listed
  PASS scan shift frl_cluster: 8 chains, 35673 flops shifted with length and parity as listed
  check_corridor: pass
  23 passed, 0 failed            (four-state reset check)
  eqcheck: frl_chan PASSED
  eqcheck: frl_cluster PASSED

The checkout lies outside the project's folder, so the lock check read
nothing to compare and stood N/A, and the record check wrote the figures
(``runs/signoff.csv``, copied into main). The goals passed at both levels:
``logic_power_mw`` 5.440 mW against 7.00 and ``own_logic_power_mw``
29.298 mW against 31.7.

===============================  ==========  ===========
figure                           frl_chan    frl_cluster
===============================  ==========  ===========
power at TT, workload            17.619 mW   112.409 mW
setup at SS                      +13.7 ps    +77.7 ps
hold at FF                       +13.2 ps    +6.7 ps
static drop, worst rail          0.42%       1.68%
cell area                        4,394 um2   9,210 um2
synthesized cells                18,853      39,635
mutants, all and control         100%, 100%  96.7%, 95%
lines and branches               99.1%       99.4%
                                 97.8%       98.6%
===============================  ==========  ===========

The workload run of ``tests/run_bench.sh`` on main's RTL passed with the
bench's SRAM probes, whose duty is that of the verification guide (Power
virus checks): the function behind the macros did not change.

Power by category
-----------------

``make power_split`` on run 12r's build, against run 10p's split of release
1.1 (``runs/r10_power_split.rst``), in mW for the whole block. The split's
sums agree with the sign-off at both levels (17.619 and 112.409 mW).

===========================  ============  ============
category (whole block)       run 10p       run 12r
===========================  ============  ============
clock buffers and inverters  16.774        12.096
clock gates                  0.006         1.030
registers, clock pins        32.164        11.857
registers, data and outputs  9.777         11.450
combinational logic          18.200        14.624
SRAMs, Liberty               57.413        57.353
SRAMs, added per macro       4.000         4.000
total                        138.334       112.409
===========================  ============  ============

Release bars
------------

``signoff run --release`` ran from the project's folder, with the
specification's limits beside it, on run 12r's build:

::

  SIGNOFF PASS frl_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first run with ``-D build=`` pointing at run 12r's build failed
its levels and record checks: the levels check found no partition run for
the GDS, and the power check then counted the partitions at nothing
(41.933 mW against the recorded 112.41 mW). Both read the partition's run
from the project's own build folder, which held another build. The top's
run was started again with the build folder linked to run 12r's.

::

  SIGNOFF PASS frl_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` passing at both levels, release 1.2 is named.
