Run 14r: release run of release 1.4
===================================

Run 14r is one ``make signoff PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_TOP_JOBS=10`` from a clean checkout of commit ``4b3439f`` with an
empty build folder. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the partition and then on the top with ``--record``,
every own check and the hand-off views, in 62 minutes, and exited 0. Its
layout is run 14a's: the final stages gave the same figures to the last
digit, and so did the sign-off.

::

  SIGNOFF PASS frl_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS frl_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  scan check: frl_chan: 4 chains, 0 failures
  scan check: frl_cluster: 8 chains, 0 failures
  check_corridor: pass
  PASS check_levels: utilization 51.0%, widest channel 9.72 um, SLVT 4.0% / 1.3%, signals to M5 / M7
  PASS flat timing: setup WNS 68.7 ps (slow), hold WNS 3.5 ps (fast), skew 81.8 ps, shift skew 81.8 ps;
       clock gate enables 145.2 ps setup, 63.3 ps hold; with the coupling bound 34.2 ps setup,
       0.7 ps hold; bus input hold 7.5 ps (fast)
  PASS flat IR drop: VDD 2.59%, VSS 2.65%, limit 3%
  PASS scan shift frl_chan: 4 chains, 6011 flops shifted with length and parity as listed
  PASS scan shift frl_cluster: 8 chains, 35693 flops shifted with length and parity as listed
  23 passed, 0 failed            (four-state reset check)
  eqcheck: frl_chan PASSED
  eqcheck: frl_cluster PASSED

The checkout lies outside the project's folder, so the lock check read
nothing to compare and stood N/A, and the record check wrote the figures
(``runs/signoff.csv``, copied into main). The goals passed at both levels:
``logic_power_mw`` 5.520 mW against 7.00 and ``own_logic_power_mw``
29.210 mW against 31.7. The bench of both levels ran ``disable_lines`` as
an extra bench run on the RTL.

===============================  ==========  ===========
figure                           frl_chan    frl_cluster
===============================  ==========  ===========
power at TT, workload            17.680 mW   112.463 mW
setup at SS                      +36.5 ps    +81.8 ps
hold at FF                       +13.1 ps    +1.7 ps
static drop, worst rail          0.43%       1.70%
clock slew at TT                 24.2 ps     29.6 ps
cell area                        4,414 um2   9,178 um2
synthesized cells                18,942      39,570
mutants, all and control         100%, 100%  96.7%, 95%
lines and branches               99.1%       99.4%
                                 97.9%       98.6%
===============================  ==========  ===========

The top's worst hold end is the neighbour bus's spine stage
(``u_nbr_pass.spine[83]`` to ``u_nbr_pass.spine[84]``) at FF, in both
modes.

Release bars
------------

``signoff run --release`` ran from the project's folder, with the
specification's limits beside it and the build folder linked to run 14r's:

::

  SIGNOFF PASS frl_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

  SIGNOFF PASS frl_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` passing at both levels, release 1.4 is named.
