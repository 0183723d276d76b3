Run 13r: release run of release 1.3
===================================

Run 13r is one ``make signoff PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_TOP_JOBS=10`` from a clean checkout of commit ``0b44a7a`` with an
empty build folder. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the partition and then on the top with ``--record``,
every own check and the hand-off views, in 63 minutes, and exited 0. Its
layout is run 13b's: the flow gave the same stage figures and sign-off
figures to the last digit.

::

  SIGNOFF PASS frl_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS frl_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  scan check: frl_chan: 4 chains, 0 failures
  scan check: frl_cluster: 8 chains, 0 failures
  check_corridor: pass
  PASS check_levels: utilization 51.0%, widest channel 9.72 um, SLVT 4.6% / 1.1%, signals to M5 / M7
  PASS flat timing: setup WNS 42.1 ps (slow), hold WNS 2.3 ps (fast), skew 73.8 ps, shift skew 73.8 ps;
       clock gate enables 166.4 ps setup, 57.5 ps hold; with the coupling bound 15.3 ps setup,
       2.3 ps hold; bus input hold 19.3 ps (fast)
  PASS flat IR drop: VDD 2.62%, VSS 2.67%, limit 3%
  PASS scan shift frl_chan: 4 chains, 6006 flops shifted with length and parity as listed
  PASS scan shift frl_cluster: 8 chains, 35673 flops shifted with length and parity as listed
  23 passed, 0 failed            (four-state reset check)
  eqcheck: frl_chan PASSED
  eqcheck: frl_cluster PASSED

The checkout lies outside the project's folder, so the lock check read
nothing to compare and stood N/A, and the record check wrote the figures
(``runs/signoff.csv``, copied into main). The goals passed at both levels:
``logic_power_mw`` 5.980 mW against 7.00 and ``own_logic_power_mw``
29.487 mW against 31.7.

===============================  ==========  ===========
figure                           frl_chan    frl_cluster
===============================  ==========  ===========
power at TT, workload            18.152 mW   114.704 mW
setup at SS                      +36.5 ps    +33.0 ps
hold at FF                       +10.3 ps    +1.5 ps
static drop, worst rail          0.44%       1.72%
clock slew at TT                 22.7 ps     34.8 ps
cell area                        4,416 um2   9,379 um2
synthesized cells                18,808      39,609
mutants, all and control         100%, 100%  96.7%, 95%
lines and branches               99.1%       99.4%
                                 97.8%       98.6%
===============================  ==========  ===========

The top's worst hold end is a scan path inside the corrector
(``u_fec_corr.syndromes[89]`` to ``u_fec_corr.syndromes[126]``, SI) at FF,
and its worst setup end the bus input ``nbr_xbar_in[163]``.

A first release run of commit ``2293ca6`` failed the top's gate-level
``route`` run alone (23 of 24 items): that run drove a read and a passing
frame into the ring at rising edges by itself, and the netlist took the
valid one edge before the data, as described in run 13a's record. Commit
``0b44a7a`` drives those bytes at falling edges too, and changes nothing
that the layout reads, so run 13r's layout equals that run's.

Release bars
------------

``signoff run --release`` ran from the project's folder, with the
specification's limits beside it and the build folder linked to run 13r's:

::

  SIGNOFF PASS frl_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

  SIGNOFF PASS frl_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` passing at both levels, release 1.3 is named.
