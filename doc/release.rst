Release notes
=============

The cluster's hand-off candidate is the release run of the README: one
``make signoff`` from a clean checkout, which rebuilt both levels from the
RTL to GDS, ran the sign-off command on both with ``--record``, ran every
own check and wrote the hand-off views: run 7s, at commit ``3e235b0``,
in which both levels give SIGNOFF PASS. Release 1.0 has not been named,
because one of the project's own checks, the bus corridor, stays open
(see below).

Contents
--------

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
============================  ==============================================================

What was run
------------

The release run gave the figures of the README. Besides the sign-off
command's checks, it ran flat timing in both modes at SS and FF, skew
across the hierarchy, utilization, channels and SLVT share, the scan shift
through every chain of both levels, the four-state reset check, the flat
static drop at 1.25 times the workload's power, the bus corridor check and
the equivalence proofs of both final netlists. The bench's own script
(``tests/run_bench.sh``) runs the power virus checks with the SRAM duty, the
eight memory fault runs and every functional run.

Not run: a capture-mode test of the scan chains (no test patterns exist),
a chip-level flow reading the views, dynamic drop and electromigration,
and the SRAM duty check under the sign-off command, which bars the probes
that the bench binds into the SRAM models.

Known weaknesses
----------------

* The neighbour bus leaves its corridor: 655 wire pieces over the
  partitions lie outside it in the release run 7s, on 132 hops, 127 of
  them with every pin inside the corridor. Some hops from the spine to the
  south strip leave the corridor in the spine, whose M7 there also carries
  the spine's own nets and supply pairs, and come down beside it. M7
  obstructions beside the corridor overflowed routing in runs 6a and 6f
  and left detailed routing some 200 violations in run 7e
  (``runs/r07_release.rst``).
* Spine nets detour over the partitions on M6 and M7 where the spine's
  horizontal tracks run out (2,948 nets across 2,542 tracks when they were
  barred there).
* The bus input ports' hold chains depend on the strips' clock arriving
  late at FF and early at SS; their setup slack is the top's smallest.
* Surviving mutants of the top: 6 and 107 need a late corrector, which no
  legal input makes.
* The top's hold at FF is +4.1 ps at sign-off, with the flow keeping 10 ps
  more at the FEC buffers' inputs than sign-off asks: in run 7f sign-off
  read 0.3 ps of hold into one of them where the flow read no end under
  2.9 ps, and their views are typical only.
* The BIST writes only all-0 and all-1 words, so a coupling between two
  cells of one word whose forced value matches the written word escapes it.
* Power, drop and the SRAMs' timing rest on the SRAMs' typical-only views,
  so they are estimates.
* The line banks reach about 89% of their legal cycles in the power virus,
  since the workload's video stays at 75% of the input payload.
