Power integrity
===============

The cluster takes one supply, ``VDD`` and ``VSS``, through 42 bumps on
its M9 straps. This page gives what chip integration needs to plan the
package and the chip grid against it: the bumps, the currents, the grid
inside the block and the static drop that it leaves. Each figure names
the run that gave it. The README names the commit of the release run.

Bumps
-----

The bumps stand on a 50 um pitch, 7 columns by 6 rows centred on the die,
``VDD`` and ``VSS`` alternating in a checkerboard. Each bump lands on a
16 um square pad, which covers at least two M9 straps of its own rail.
``flow/frl_cluster.bumps.csv`` lists every pad, and ``make bumps`` writes
it and the sign-off feed points from ``flow/frl_cluster.cfg.tcl``.

=========  =======  =======  ========  ========  ========  ========  ========
y \\ x     24.42    74.42    124.42    174.42    224.42    274.42    324.42
=========  =======  =======  ========  ========  ========  ========  ========
265.4      VSS      VDD      VSS       VDD       VSS       VDD       VSS
215.4      VDD      VSS      VDD       VSS       VDD       VSS       VDD
165.4      VSS      VDD      VSS       VDD       VSS       VDD       VSS
115.4      VDD      VSS      VDD       VSS       VDD       VSS       VDD
65.4       VSS      VDD      VSS       VDD       VSS       VDD       VSS
15.4       VDD      VSS      VDD       VSS       VDD       VSS       VDD
=========  =======  =======  ========  ========  ========  ========  ========

Currents
--------

The power-virus workload is the bench's ``workload`` run: every link at
12 Gbps in, every channel at 10 Gbps out, every SRAM accessed in every
cycle that allows it and the neighbour bus toggling each cycle (see the
verification guide). The sign-off power check annotates the routed
netlists with that run's activity and reports:

=============================  ==============  ===============  ============
figure                         frl_chan        frl_cluster top  whole block
=============================  ==============  ===============  ============
workload power                 21.33 mW        51.9 mW          137.2 mW
of which SRAMs                 12.17 mW        12.5 mW          61.2 mW
annotated pins                 100%            100%
current a rail at 0.63 V                                        218 mA
current a rail at 1.25 times                                    272 mA
current a bump at 1.25 times                                    13.0 mA
=============================  ==============  ===============  ============

These are the figures of release 1.0 (run 8r). The sign-off command's top
run reports the whole block, 137.2 mW, since it counts each partition with the
21.33 mW of the partition's own run; the top's own column is that less
four partitions. Run 6, whose top counted only the partitions' Liberty
views, gave 57.19 mW for the top's own logic and SRAMs; the hop registers
of run 7 (doc/flow.rst) removed some 2,000 bus buffers, and the bus
registers in bit order of run 8 some 4,000 more. The SRAMs' Liberty views
are typical only, and each SRAM counts its Liberty power at the run's
clock plus the limits' 0.2 mW, so every power and drop figure here is an
estimate. The current of each region, from which the grid was derived, is
tabulated in the implementation plan (Power grid).

Where the workload power goes
-----------------------------

Run 10p (``runs/r10_power_split.rst``) splits the sign-off's workload power of
release 1.1 at TT by the cells that draw it, with each partition counted by
its own split. The SRAMs take 44% of the block. The registers' clock pins
and the clock tree take another 35%, although a register's value is new in
only 6.9% of cycles on average over the workload run. In each partition
the 1,936 registers of the staging queue ``u_stage_q`` change in 0.7% of
cycles and draw 2.2 mW at their clock pins. Gating every idle register at
its clock leaf would save at most 41 mW of the block's 138.3 mW. That bound
assumes an ideal enable for each register and counts neither the gates nor
their enable logic. ``scripts/power_split.py`` writes the tables, and the
record gives them by unit and threshold voltage too.

=============================  =========  =========  ===========  ======
figure (mW)                    partition  top's own  whole block  share
=============================  =========  =========  ===========  ======
SRAMs, with 0.2 mW each        12.219     12.538     61.413       44.4%
registers, clock pins          4.476      14.261     32.164       23.3%
clock buffers and gates        2.338      7.427      16.780       12.1%
combinational logic            2.073      9.907      18.200       13.2%
registers, data and outputs    0.440      8.018      9.777        7.1%
total                          21.546     52.150     138.334      100.0%
of which leakage               0.558      0.644      2.876        2.1%
=============================  =========  =========  ===========  ======

Power recovery in release 1.2
-----------------------------

Release 1.2 turns run 10p's split into clock gating at both levels. Most
of the logic's power went to register clock pins and the clock tree,
while the registers took a new value in few cycles, so the measures below
stop the clock of register groups in the cycles in which they hold. Each
bound is run 10p's saving for an ideal enable of each register, its leaf
included, in mW for one copy of the unit.

========================  ==========================  ====================================  ==========  ================================
measure                   registers                   enable                                bound       risk
========================  ==========================  ====================================  ==========  ================================
staging queue entries     1,920 of ``u_stage_q``      write of the entry                    3.13        enable late behind the bank read
superblock builder        832 of ``u_sb_build``       load of the character queue, parity   1.19        none beyond the rest
                                                      and scrambler state
line buffer, separator,   88, 32 and 64 of            their write enables                   0.82        gates for small sets cost more
scheduler                 ``u_line_buf``, ``u_sep``                                                     than they save
                          and ``u_sched``
front ends                2,213 of each ``u_feN``     syndromes of one block slot, table    3.50        the mask and corrected word end
                                                      writes, word packing, mask while a                the first one-cycle path
                                                      correction is in it, corrected word
                                                      on a read
corrector                 729 of ``u_fec_corr``       each stage's load                     1.29        none, idle under the workload
memory test controllers   159 and 247                 write data while the test runs        0.28, 0.44  the test must still pass in both
                                                                                                        modes
configuration, rest       368 and 197                 snapshot and register set loads       0.38, 0.35  the snapshot crossing holds its
                                                                                                        data
test enables              every gate                  ``scan_en`` at the inferred gates,    none        registers must shift and stay in
                                                      ``test_mode`` at the RTL's                        their chains
clock tree                every gate                  a tree built through the gates,       none        gated branches are balanced
                                                      partition insertion matched                       coarsely
========================  ==========================  ====================================  ==========  ================================

The gates are inferred by synthesis, each the kit's ``ICGx2`` for the
register bits that one enable loads, at least eight and at most what one
gate drives. Synthesis finds every such enable in the 16 modules that have one, the
RTL stays as the held bench's mutants and coverage were drawn on, and its
hints let the equivalence proof pair each gate with its enable. The packet
store keeps its four gates of the RTL, and no gate is put behind them.
Three groups loaded in every cycle got an enable in the RTL so that they
could be gated: the front end's mask loads only while a correction is in
it or arriving, which leaves its values as they were, its corrected word
only when a read returns, and the memory test's write data only while the
test runs.

The flow's scan swap joins the test enable of every inferred gate to
``scan_en``, so that its registers take every edge of the shift clock and
stay in their chains. It leaves ``test_mode`` to the packet store's gates,
which apply their enable again behind the gate. An inferred gate has no
such enable behind it, and held open by ``test_mode`` it would let its
registers load in every cycle of a test-mode capture, which the ring reset
run's checks in test mode failed on the first routed netlist. The clock tree builder treats a gate as a sink of the tree above
it and builds the gated net's own tree, and the partition's measured
insertion delay is still matched at the top's partition clock pins.

Not done, with the reason:

* SRAM clocks. The kit's views charge 1.345 pJ at the clock pin on each
  edge, 2.69 mW at 1 GHz, whether or not the macro is enabled. Under the
  workload the line banks are accessed in 24.2% to 24.3% of cycles and the
  FEC buffers in 66.8% (verification guide, Power virus checks), so a gate
  in the idle cycles would save at most 2.04 mW in each line bank and
  0.89 mW in each FEC buffer, 36.2 mW in all. The specification's drop
  limit counts each macro at 3 mW, its Liberty's 2.8 mW with the clock
  running plus 0.2 mW, and the architecture keeps the macro clocks
  ungated for that reason. A gated macro would enter the sign-off's drop
  analysis below 3 mW, so this needs a change of the specification first.
  The SRAMs' power is therefore the same before and after.
* Port registers (``in_data``, ``tx_data``, ``lane_out_data`` and the
  neighbour bus). Their budgets hold them within 30 ps of the mean clock
  arrival, which a gate's delay would use up, and the bus registers take
  a new value in 88.8% of cycles.
* The front end's release queue and group registers, which the RTL loads
  in every cycle by design and which hold data in about two thirds of
  them. The bound is about 0.3 mW a front end, against a rewrite of the
  queue's schedule.
* Threshold swaps. Leakage is 2.9 mW for the block, 2.6 mW of it in the
  SRAMs, so a swap of the logic could save little.
* Sizing for power. The partition's setup margin at sign-off stays near
  the 25 ps of earlier releases, and nothing in the split points at
  oversized cells.

Grid
----

=====  ==============================================================
layer  straps
=====  ==============================================================
M1/M2  rails of every row, joined by via arrays along their length
M5     partition: 0.12 um on a 5.4 um pitch, the partition's supply
       pins; top: 0.216 um on a 5.4 um pitch in the spine and channels
M6     0.288 um pairs on a 5.4 um pitch, one more pair along the north
       strip's outer rows; they reach the partitions' M5 pins
M7     0.544 um pairs on a 10.8 um pitch, none in the neighbour bus
       corridor over the partitions; 0.16 um pairs in the corridor over
       the spine, and stubs of them over the strips
M8     2 um, VSS and VDD alternating every 3.125 um
M9     2 um, VSS and VDD alternating every 3.125 um, the block's supply
       pins (55 of ``VDD``, 56 of ``VSS``)
=====  ==============================================================

The implementation plan derives the widths and pitches from the region
currents and the layers' resistances. No signal uses M8 or M9.

Drop
----

The budget is 3% of 0.63 V at 1.25 times the workload's power, which is
2.4% at the workload's power. The partition keeps 0.5% from its M5 pins to
its cells and the top 1.9% from the bumps to the partition pins and its
own cells. The sign-off command judges each level at the workload's power,
the top fed at its M9 straps under the pads and the partition at its M5
pins. The project's own flat analysis (``scripts/flat_ir.py``) solves one
grid of partitions and top at 1.25 times the power, fed at the same points
under the pads.

The table gives the drops of release 1.4, from its release run 14r.

=================================  ===========  ===========  =========
analysis                           VDD          VSS          limit
=================================  ===========  ===========  =========
sign-off, frl_chan                 0.41%        0.43%        0.5%
sign-off, frl_cluster top          1.70%        1.48%        1.9%
flat, 1.25 times the power         2.59%        2.65%        3%
=================================  ===========  ===========  =========

The flat maps show the drop along every row, blue for none and red for 3%.
``scripts/flat_ir.py --maps FOLDER`` draws them, and the two below come
from the release run 14r.

.. image:: images/ir_VDD.png
   :alt: flat VDD drop at 1.25 times the workload's power

.. image:: images/ir_VSS.png
   :alt: flat VSS drop at 1.25 times the workload's power

``scripts/ir_maps.py`` draws each level's maps of run 14r from the sign-off command's
instance voltages, the worst instance of each pixel, blue for none and red
for the level's limit (0.5% and 1.9% of 0.7 V):

.. image:: images/ir_frl_cluster_VDD.png
   :alt: top VDD drop at the workload's power

.. image:: images/ir_frl_cluster_VSS.png
   :alt: top VSS drop at the workload's power

.. image:: images/ir_frl_chan_VDD.png
   :alt: partition VDD drop at the workload's power

.. image:: images/ir_frl_chan_VSS.png
   :alt: partition VSS drop at the workload's power

The largest drop stands in the north strip's bus entry rows, where the
bus's entry registers and input ports' buffers switch every cycle, and next
at the bus registers' fence in the spine. Inside a partition the
flat analysis finds at most 0.42% from the nearest landing of the top's
M6 on its M5 straps to a rail, at 1.25 times the power and 0.63 V. The
sign-off command's 0.43% for the partition alone is taken at the workload's
power and 0.7 V and fed at every M5 pin node, so that the two differ in
power (1.25), voltage (0.9) and feed: the flat figure corresponds to about
0.30% on the sign-off command's terms.

Repairs and their side effects
------------------------------

Run 6 changed only straps, vias and the flow's placement rules. The
outline, the pins and the macros stayed where the freeze put them.

======================================  ===================================================
repair                                  side effect measured
======================================  ===================================================
M8 and M9 at 2 um every 3.125 um        none on signals, which stay below M8
M5 straps at 0.216 um                   4% of the top's M5 tracks
M7 in the corridor over the spine       five 0.16 um pairs take about 40 of the corridor's
                                        468 M7 tracks in the spine; the bus's spine paths
                                        kept their slack
M7 stubs over the strips                congested global-routing cells in the north
                                        strip's corridor from 91 (run 5) to 215 (run 6l)
extra M6 pair, north strip              0.672 um of M6 along the pins' rows; a 1.63 um
                                        wide pair there first took the strip's routing
                                        (455 congested cells, bus inputs -151.5 ps)
no mirroring after placement            none measured on timing
======================================  ===================================================

Setup, hold and skew after the repairs are those of the release run in the
README. The flat analysis was seen to fail on bad inputs, as the sign-off
scripts' guide describes.
