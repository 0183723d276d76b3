Release notes
=============

Release 1.1, in progress
------------------------

Release 1.1 adds data backgrounds to the memory test (doc/plan.rst, Memory
test backgrounds), as an ECO on release 1.0's routed layouts. It is not
named: on a copy of the 1.0 build the partition's change routes clean and
passes sign-off's frozen, equivalence, electrical and timing groups
(setup +23.4 ps, hold +10.7 ps; 677 cells added, 232 removed, no release
1.0 cell moved), whose other checks have not run; the top's change leaves 582 router violations where the wires of
its new cones cross the spine's full M6. Neither level's configuration has run
whole, and the patched bench's runs have not run under the sign-off
command.

Release 1.0
-----------

Release 1.0 of the cluster is commit ``c2aebab``. Its figures come from
the release run 8r: one ``make signoff`` from a clean checkout of that
commit with an empty build folder, which rebuilt both levels from the RTL
to GDS, ran the sign-off command on both with ``--record``, ran every own
check and wrote the hand-off views. Both levels give SIGNOFF PASS, every own
check passes on the same build, and every target of the specification is
met (README, Targets and results).

Contents
~~~~~~~~

============================  ==============================================================
item                          where
============================  ==============================================================
RTL, frozen at ``5e33582``    ``rtl/``; since then only the reset synchroniser's test bypass
                              changed to a kit cell (``runs/r06_crossings.rst``)
constraints, both modes       ``constraints/``
layout flow of both levels    ``flow/``, ``make signoff``
hand-off views                ``make views`` (doc/integration.rst, Hand-off views)
testbench and vectors         ``tb/``, ``tests/``, ``model/``
power integrity               doc/power.rst
integration notes             doc/integration.rst
run record                    ``runs/r08_release.rst``
============================  ==============================================================

Changes since the candidate of run 7s
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The scan stage places each bit's entry, spine and exit registers of the
  neighbour bus at the x of its pins across the corridor. No bus wire over
  a partition leaves the corridor any more (655 pieces in 7s), and the
  top's setup at sign-off rose from +54.1 to +80.0 ps.
* The final stage counts the top's wires over each partition, and the flat
  timing bounds their coupling to the partitions' M5 in two more runs.

What was run
~~~~~~~~~~~~

The release run gave the figures of the README. Besides the sign-off
command's checks, it ran flat timing in both modes at SS and FF and the
coupling bound, skew across the hierarchy, utilization, channels, SLVT share
and routing layers, the scan shift through every chain of both levels, the
four-state reset check, the flat static drop at 1.25 times the workload's
power, the bus corridor check and the equivalence proofs of both final
netlists. The bench's own script (``tests/run_bench.sh``) runs the power
virus checks with the SRAM duty, the eight memory fault runs and every
functional run.

``signoff run --release`` ran at each level on the release build, from the
project's folder with the specification's limits beside it:

=============  ====================================================================
level          verdict
=============  ====================================================================
frl_chan       SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults
frl_cluster    SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
               faults
=============  ====================================================================

Not run: a capture-mode test of the scan chains (no test patterns exist),
a chip-level flow reading the views, dynamic drop and electromigration,
signal-integrity analysis beyond the coupling bound, and the SRAM duty
check under the sign-off command, which bars the probes that the bench
binds into the SRAM models.

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's hold at FF is +4.1 ps at sign-off, with the flow keeping 10 ps
  more at the FEC buffers' inputs than sign-off asks: in run 7f sign-off
  read 0.3 ps of hold into one of them where the flow read no end under
  2.9 ps, and their views are typical only.
* The coupling of the top's wires over the partitions to the partitions'
  M5 is bounded, not extracted: the bound leaves +37.0 ps of setup and
  +4.7 ps of hold in the flat timing, and 84.4 ps of skew against the 100
  ps limit, since the top's clock nets over the partitions are loaded too.
* Spine nets detour over the partitions on M6 and M7 where the spine's
  horizontal tracks run out: 1,470 of the 2,078 top nets over the
  partitions are not bus nets, with 26,746 um on M6 and 55,679 um on M7
  (``runs/r08_release.rst``).
* The flat VSS drop is 2.56% against 3%, in the north strip's bus entry
  rows, which the bus registers now fill in their lower 20 rows.
* The bus input ports' hold chains depended on the strips' clock arriving
  late at FF and early at SS in run 7s; the release layout moved the entry
  registers under their pins, and this was not rechecked.
* Surviving mutants of the top: 6 and 107 need a late corrector, which no
  legal input makes, and 27 changes the ring reset's test-mode path, which
  the bench, run in the functional mode only, does not exercise (28 of 30
  and 19 of 20 caught, within the limits).
* The BIST writes only all-0 and all-1 words, so a coupling between two
  cells of one word whose forced value matches the written word escapes it
  (the memory test background change addresses this after release 1.0).
* Power, drop and the SRAMs' timing rest on the SRAMs' typical-only views,
  so they are estimates.
* The line banks reach about 89% of their legal cycles in the power virus,
  since the workload's video stays at 75% of the input payload.
