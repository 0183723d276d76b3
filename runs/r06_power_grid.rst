Run 6: the top's grid, floorplan, slew and timing closure
==========================================================

Run 5 left the top's static drop at 3.80% (VDD) and 5.98% (VSS) against
1.8% in the sign-off command, and the flat analysis at 1.25 times the
workload's power at 6.93% and 10.94% against 3%. Run 6 rebuilt the top's
grid from the region currents (doc/plan.rst, Power grid) and then closed
what the new grid and floorplan changed. The partition was rebuilt for the
reset synchroniser's bypass cell (``r06_crossings``) and otherwise kept its
flow. Runs 6a to 6l below are top builds of one flow, each from the same
partition; the release build of commit ``9af4d8f`` repeated 6l from an empty
build folder.

Drop by segment and the VSS fault
---------------------------------

The worst node of run 5 lay in the north strip's bus registers. Counting
via cuts by rail and layer pair in the top's DEF gave the same counts on
both rails within 3% on every layer pair, so the arrays were not the
fault. The strips were: the top's M5 straps in the north strip start at
271.176 um (VSS) and 271.293 um (VDD), and the M6 pair next to the
partition's edge put its VSS strap at 270.909 to 271.197 um, which overlaps
the strip's VSS M5 by 21 nm and got no via. In the north strip near the
corridor VDD had 16 M5 to M6 vias and VSS 8, so VSS reached the bus
registers through one M6 strap and VDD through two. M8 and M9 at 1.6 um on
a 12.5 um pitch held 2.5 to 2.9% of the flat drop on their own, and no M9
strap ran west of x = 19.7 um.

Grid
----

The grid was judged first on run 5's placement, with the new grid's
special nets put into run 5's routed DEF and the flat analysis run on it:

=====================================================  ===========  ===========
grid on run 5's placement (flat, 1.25 x power)         VDD          VSS
=====================================================  ===========  ===========
run 5                                                  6.93%        10.94%
2 um M8 and M9 every 3.125 um, narrow M7 in corridor   2.73%        2.76%
and a wide M6 pair along the north strip's edge        2.26%        2.10%
=====================================================  ===========  ===========

With these grids VSS no longer reads more than VDD. On run 6c's placement,
the strip stubs made the difference: without any M7 in the corridor over
the strips the flat drop read 3.51% and 4.81%, with stubs at the
corridor's two edges alone 3.15% and 3.94%, and with five pairs 1.71% and
1.83%.

Side effects
------------

The wide M6 pair (1.63 um of M6 along the pins' rows) and the full-height
stubs took the strip's routing. The north strip's corridor rows went from
91 congested global-routing cells in run 5 to 455 (run 6c) and 370 (6d),
and the bus input paths, with their hold chains pushed out of the full
strip, missed setup by up to 151.5 ps at SS. The wide pair was dropped, the
stubs were cut to the spans where an M8 strap meets the nearest M6 strap
of its rail, and a regular 0.288 um pair stands along the north strip's
outer rows instead. The M6 offset of 1.144 um tried in 6b put a VDD strap
along the north partitions' pin edge, which shut in all 172 of their pins
(DRT-0073); the offset stays at 0.513 um, 0.58 um off that edge.

The bus input ports need hold padding at FF, since their budget counts from
the mean register arrival and the strips' registers, reached over long
clock wires, arrive late at FF and early at SS. Repaired on the placement's
wires, the chains came out about twice as long as the routed layout needs
(hold slack of +120 ps at FF on ``nbr_xbar_in[93]`` in run 6d). The top
now repairs hold on global routes only, with the kit's delay cells, which
give a BUFx2 chain's delay in a third of the cells.

Floorplan
---------

In run 5 the placer had spread spine logic over the strips: the front ends
(``u_fe0`` 149 cells in the south strip, ``u_fe3`` 135 in the north),
``u_mbist``, ``u_xbar`` and 1,350 repair buffers, 3.9 mW in the north strip
alone. Their nets back to the spine are the M7 bundles over the west
halves of ``u_chan0`` and ``u_chan2`` in the run-5 picture. Soft placement
blockages now keep global placement out of every strip more than 60 um
from the corridor (except the south strip's ring and test pins), and run
6l has 0.2 um2 of spine logic left in the strips.

Routing obstructions on M6 and M7 over the partitions outside the corridor
(run 6a) and over the partitions within 60 um of it (run 6f) were tried to
hold the bus's wires to the corridor. Both overflowed global routing: the
first because the spine's own east to west wires need the air over the
south partitions (2,948 nets across 2,542 tracks), the second at the
corridor's west edge (750%). The bus's port, hold and repair buffers do not
fit the 30 x 7 um of strip rows under the corridor (about 480 um2 of cells
against 210 um2 of rows), so some stand beside it and their wires leave the
corridor over the partitions.

Slew and DRC
------------

repair_design now runs behind the top's tree (26 slew violations and 182
long wires, 261 buffers in run 6l). The routed top's last slew, setup and
hold misses are repaired by the eco stage (``flow/eco.tcl``) on extracted
wires. Run on the whole top, repair_design there buffered 2,986 nets over
the partitions against crosstalk, which no limit asks for, so the stage
holds every net but those in the limit report. At a hold margin of 0 the
repair also padded 401 ends that met narrowly, with 359 cells in full rows,
and the router left 6 to 23 violations; at a margin just under 0 it
changed 48 nets, which routed clean.

Run 5's two V0.M1.AUX.3 markers were in mirrored cells (an OAI22x1 and an
OR2x2 in orientation S): the router's pin-access patch on M1 beside the
cell's pin widened the M1 under one of the cell's V0 cuts. The flow no
longer mirrors cells after placement, but the release run found two more
markers of the rule in cells that were not mirrored (see below).

LVS of the merged top
---------------------

The release run's first sign-off found the top's ``frl_chan`` cell drawn
unlike the partition's own GDS (``gds/cells: frl_chan is not drawn as in its
library``). Both DEFs name their via cells alike, and the top's
``VIA45_1_2_58_58`` now has a taller M4 than the partition's, since its M5
straps are wider; the merge kept the top's cell, and 9,151 polygons of
``frl_chan`` on M4 differed. The merge now renames a partition's via cells
after it, and the merged ``frl_chan`` equals the partition's GDS with no
polygon left over. The final stages were rebuilt with that merge, and the
DEFs and netlists came out byte for byte the same.

Release run
-----------

The release run built both levels from an empty build folder at commit
``9552054`` (flow) and rebuilt their final stages with the new merge at
``70d3870``; the two sign-off runs took the build side by side with
``--record``.

======================================  =================  =================
figure                                  frl_chan           frl_cluster
======================================  =================  =================
verdict                                 SIGNOFF PASS       SIGNOFF FAIL
setup, worst of modes, SS               +24.0 ps           +31.6 ps
hold, worst of modes, FF                +12.6 ps           +6.6 ps
static drop at workload power           0.41% / 0.44%      1.47% / 1.28%
clock slew at TT                        24.0 ps            31.3 ps
power at workload (SRAMs in it)         21.32 mW (12.17)   57.19 mW (12.50)
coverage, lines and branches            98.7%, 97.1%       99.3%, 98.3%
mutants                                 30/30, 20/20       28/30, 19/20
DRC                                     pass               2 x V0.M1.AUX.3
LVS                                     pass               pass
gate-level runs                         pass               fec fails
======================================  =================  =================

The flat analysis at 1.25 times the power gives 2.50% on VDD and 2.59% on
VSS (run 5: 6.93% and 10.94%), flat timing +43.8 ps setup at SS and +2.1 ps
hold at FF with 84.2 ps of skew, and the bus corridor check 4,041 stray
wire pieces. The scan shift passes 4 and 8 chains, the four-state check 23
outputs, and both final netlists are proved equal to the RTL.

Three top checks failed. The two V0.M1.AUX.3 markers stand at (6.56,
166.73) and (303.35, 159.98) um, in cells that were not mirrored, so the
turned-off mirroring was not their cause; the router's pin-access patch is,
and it stays open. The gate-level fec run broke after the ring reset check
of ``r06_crossings``'s companion bench change set the channels up again
(each channel's first start word 1,104 cycles after its last); the check now
ends a run of its own, and with it the top's gate-level runs pass, 24 of 24,
on the release build (``signoff run --only design,bench,gatesim``, commit
``4f2e03e``), as do the bench, coverage and mutants of a clean checkout's
CI run (16 m 54 s). The levels check of the top ran before the partition's
run had judged its GDS, since ``make signoff`` ran the two side by side; it
now runs them in turn, which has not been run again.
