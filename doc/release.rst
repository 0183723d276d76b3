Release notes
=============

Release 1.4
-----------

Release 1.4 is commit ``4b3439f``. It mends one defect of release 1.3's
RTL and is laid out anew with release 1.3's floorplan, pins, macros and
corridor:

* A line end counts as sent in ``LINE_COUNT`` when a data word takes the
  header of the packet that ends the line. In release 1.3 it counted when
  the scheduler decided that header, and the output takes groups ahead of
  the lanes, also the first groups of the next superblock. When a disable
  stopped the output at the end of a superblock, a line end whose packet
  would have opened the next one was counted as sent though it never left
  the lanes, so the lines sent read one higher than the line-end packets
  sent for each such stop.

The partition's other counts and events come from the input side, and none
is taken from a decided or fetched output group. The new ``disable_lines``
run disables every channel twelve times with short lines and holds the
lines sent to the line-end packets at the lanes (doc/verification.rst). It
failed on release 1.3's RTL and passes now. The specification also gives
the blank target's hold at 65,535, which the RTL of every release has. The
figures come from release run 14r (``runs/r14r_release.rst``), and the
first layout of the change in ``runs/r14a_line_count.rst``. No ECO or
metal-change script was needed, since both levels were laid out anew.

Known weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold stays thin, and met: +1.7 ps at the top's sign-off (release 1.3:
  +1.5), now on the neighbour bus's spine stage (``u_nbr_pass.spine[83]``
  to ``spine[84]``), +3.5 ps flat (+2.3), and +0.7 ps flat with the
  coupling bound (+2.3). The constraints' 8 ps of hold uncertainty stands
  beside it. The bus input hold fell to +7.5 ps flat (+19.3).
* ``disable_lines`` drives 48 disables, of which about five meet the
  fault's window, all at 4 x 10 or 4 x 8 Gbps in format 2. Three lanes,
  other rates and other formats are not driven, and which stops meet the
  window moves with any change of the output's timing. A miscount is
  reported at the stop where the difference changes, and the end check is
  exact. The disable point rests on the ring's timing and an assumed
  crossing of 4 cycles into the core, and 11 of each channel's 12 stops
  ended in the superblock aimed at. The streams may jump to any of three
  superblock starts after each enable, so what a stop loses is checked
  loosely, and lines received is only held to at least lines sent. The
  traffic leaves about four superblocks to spare.
* ``LINE_COUNT`` moves when a data word takes the header, a few cycles
  before that word leaves the lanes, so a read can see the line counted
  just before its header appears at ``tx_c*``.
* Release 1.3's weaknesses below stand, except its hold figures.

Release 1.3
-----------

Release 1.3 is commit ``0b44a7a``. It mends two defects of release 1.2's
RTL and is laid out anew with release 1.2's floorplan, pins, macros and
corridor:

* The top's pin register of ``ring_in_valid`` stays out of the ring reset.
  In release 1.2 it read 0 at the first edge after a ring reset while a
  frame was still running at the pin, so the top node took the frame up in
  its middle (a write of ``XBAR_ROUTE`` from an op ``00`` frame, stray
  frames at ``ring_out``).
* A channel raises the unrepaired-group event only for the data groups that
  it takes. In release 1.2 it raised it for unrepaired groups that arrived
  after an enable and before the channel's first start group.

The ``ring_reset`` run now meets the end of a ring reset with frames, and
the new ``enable_unrep`` run enables a channel ahead of an unrepaired
block's read-out (doc/verification.rst). The eco stage buffers any input
port that the placement's setup repair left without its buffer. The figures
come from release run 13r (``runs/r13r_release.rst``), and the layout rounds
in ``runs/r13a_ring_reset.rst``.

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold is thinner than in release 1.2, and met: +1.5 ps at the top's
  sign-off (+6.7), on a scan path inside the corrector, and +2.3 ps flat
  (+3.8). The constraints' 8 ps of hold uncertainty stands beside it.
* The frames met by a ring reset start at the first to third edge with the
  ring idle. A frame that starts while the reset is still asserted, and the
  test-mode reset, are not driven. The partitions' nodes never see a frame
  cut in its middle, since the top node swallows it, so a fault of that
  kind at a partition's ring input would not be caught.
* ``enable_unrep`` enables the channel at one point, while block 3 is
  pending. Enables while blocks 0 to 2 are pending, and route changes, are
  not driven, and when the core loads ``CHAN_MODE`` is bounded from the
  ports rather than observed.
* The ring controller of the bench drives its bytes at the falling edge.
  Driven at the rising edge, a netlist simulation without delays takes the
  valid of the top's ring input one edge before its data, since the valid
  register reads the port directly. This is a race of the simulation: the
  netlist is equivalent to the RTL and the port meets hold at every corner.
* The eco stage mends bare input ports only. An output port without its
  buffer is found by the sign-off alone.
* Release 1.2's weaknesses below stand, except its margins: the SRAM
  clocks, the top's delayed tree root, the flat skew's SRAM pins, the power
  estimate and the eco's coupling bound.
* ``LINE_COUNT`` counts a line end as sent when a disable keeps its packet
  from leaving. Release 1.4 mends it.

Release 1.2
-----------

Release 1.2 is commit ``a4fc61c``. It holds release 1.1's function and
lowers the workload power of the logic by clock gating: synthesis gates
every enable of eight or more register bits with the kit's ``ICGx2``, and
the front end's mask and corrected word and the memory test's write data
got an enable in the RTL (doc/power.rst, Power recovery in release 1.2).
Its figures come from run 12r (``runs/r12r_release.rst``), one ``make
signoff`` from a clean checkout with an empty build folder. The README
gives them against release 1.1's.

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A frame running at the pins when a ring reset ends is taken up in its
  middle by the top node, and a channel raises the unrepaired-group event
  for groups before its first start group. Release 1.3 mends both.
* Margins worse than release 1.1's, all met: partition setup +13.7 ps
  (+24.4), flat hold +3.8 ps (+4.3), bus input hold +3.8 ps (+10.7), setup
  with the coupling bound +5.7 ps (+23.7), flat skew 82.0 ps (80.0), flat
  drop 2.57% and 2.67% (2.42% and 2.56%). The README gives the causes.
* The SRAM clocks run in every cycle, as the specification's drop limit
  assumes; gating them would save at most 36.2 mW.
* The top's tree is delayed at its root so that the east partitions' clock
  feeds, which only the clock port reaches early enough, come on time;
  this adds clock latency and derate to every path.
* The flat skew counts the SRAM clock pins, since its test for macros finds
  none without a LEF (doc/signoff_scripts.rst).
* Power is an estimate: typical SRAM views, activity without cell delays.
* The top's eco repairs against the coupling bound on its own, with the
  partitions as timing views; the flat timing judges it flat.

Release 1.1
-----------

Release 1.1 is commit ``9bb22db``. It adds data backgrounds to the memory
test controller, so that March C- finds every idempotent, inversion and
state coupling between two cells of one word in both macro sizes
(doc/plan.rst, Memory test backgrounds). Each March C- now runs once for
each background: 7 for a line bank and 8 for an FEC buffer, 17,925 and
20,485 cycles from the run bit to done. The ring's view of the memory test
is unchanged (doc/interface.rst, Memory test of release 1.1).

The change is an ECO on release 1.0's routed layouts of both levels. Its
figures come from the release run 9r: one ``make -j 2 signoff`` from a clean
checkout of ``9bb22db`` with an empty build folder. That rebuilt release
1.0 to the same DEFs as run 8r and signed off both of its levels again,
then made the change at both levels and signed off both with ``--record``.
The change's half of the run met an output folder left by an earlier run
that had been stopped, so its sign-off and own checks were run again by
``make signoff_bist`` on the same build. The check of the changed top's
bus corridor and its hand-off views were added after the run and ran on
the same build; the changed partition's views were written in the run.

Contents
~~~~~~~~

The files below are those of commit ``9bb22db``.

==============================  ==============================================================
item                            where
==============================  ==============================================================
RTL and bench changes           ``eco/mbist_backgrounds.patch``, ``eco/bench_backgrounds.patch``
ECO flow                        ``flow/eco_bist.tcl``, ``scripts/eco_cones.py``,
                                ``scripts/eco_place.py``, ``make eco_bist``
sign-off configurations         ``signoff/frl_chan_bist.toml``, ``signoff/frl_cluster_bist.toml``
own checks of the change        ``make signoff_bist``
run record                      ``runs/r09_eco.rst``
==============================  ==============================================================

What was run
~~~~~~~~~~~~

Both configurations of the change gave SIGNOFF PASS in run 9r, the
partition on 29 checks and the top on 30, with ``frozen`` finding no change
outside the controller and the gates that the change removed. The own
checks passed on the changed layouts: scan chains against release 1.0's
chain files, utilization, channels, SLVT share and routing layers, flat
timing in both modes with the coupling bound, the flat drop at 1.25 times
the workload's power, scan shift through every chain, the patched bench's
27 runs with the run length measured, the four-state reset check, the
equivalence proofs of both changed netlists against the patched RTL, and
the bus corridor. The README gives the figures before and after.

=================  ====================================================================
configuration      verdict
=================  ====================================================================
frl_chan_bist      SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
                   faults, record
frl_cluster_bist   SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
                   record
=================  ====================================================================

``signoff run --release`` ran on both configurations of the change on the
release build, from the project's folder with the specification's limits
beside it:

=================  ====================================================================
configuration      verdict
=================  ====================================================================
frl_chan_bist      SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
                   faults
frl_cluster_bist   SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
=================  ====================================================================

Not run for release 1.1: ``--release`` on release 1.0's configurations,
which run 9r passed again without it and which run 8r passed with it; and
the items listed as not run for release 1.0 below.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's weaknesses below hold, except the all-0 and all-1 words,
which the backgrounds replace. The change adds these:

* The 38 added flops of each partition and the 46 of the top stay out of
  the scan chains, so that release 1.0's chains and patterns hold. The
  memory test loads and checks them, and no scan test reaches them.
* The worst setup paths are now the change's own, from the controller's
  element counter to the write data registers: +65.5 ps at the top's
  sign-off and +25.5 ps in flat timing inside ``u_chan0``, whose clock
  arrives 64 ps later at launch than at capture there. The stage repaired
  them with 20 ps of margin on its own extraction.
* In flat timing, the scan-mode reset path from ``rst_n`` into the
  partitions lost 31 ps to the change, to +11.0 ps: one buffer pin on the
  reset synchroniser's test multiplexer and new wires beside the reset tree.
* The partition's utilization rose from 52.3% to 52.7% of the 53% allowed,
  and its static drop from 0.44% to 0.46% of 0.5% on VSS.
* The router moved 846 nets of release 1.0 in the partition and 1,204 at
  the top that the change did not touch. Seven of the partition's came back
  past a slew limit and were routed again by the stage, one of them twice,
  and none of the top's.
* Three review draws of the partition's mutants (``--seed`` 11 to 13) caught
  80%, 83% and 93%, two of them under the 85% that the limits ask of the
  release draw, which caught 30 of 30. The survivors lie in release 1.0's
  logic, and no test has been written for them yet (doc/verification.rst,
  Mutants). Of 20 controller mutants in the review draws 18 were caught,
  and the two survivors cannot change an output by reading the RTL, which
  was not proved.
* The sweep tries one word of each macro. The models have no coupling that
  the victim's own write overrides, no linked faults and no coupling set
  off by a read (doc/verification.rst, Not checked).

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
  registers under their pins, and this was not rechecked for the release.
  Run 11f rechecked it on the release build (``runs/r11_flat_gaps.rst``):
  the neighbour bus inputs hold +10.8 ps at FF and +171.5 ps setup at SS in
  release 1.0, and +10.7 and +168.5 ps in release 1.1, so this weakness is
  closed.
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
