Run 10p: where the workload power goes
======================================

Run 10p splits the workload power of release 1.1 (commit ``9bb22db``, the
release build of run 9r) by category, by unit and by threshold voltage, at
both levels of the memory test change (``frl_chan_bist`` and
``frl_cluster_bist``). It reads the same inputs as the sign-off's power check
at TT and adds up to that check's ``power_mw`` at both levels. The scripts
are those of commit ``4a7d06e``.

Inputs and commands
-------------------

``scripts/power_split.tcl`` reads the typical libraries of all three
threshold voltages, the macro views that the sign-off's power check read,
the routed database ``layout/final.odb`` and the TT parasitics
``parasitics/TT.spef`` of each sign-off run. Every port is driven by a
``BUFx2_ASAP7_75t_L`` and loaded with 5 fF, as in the port budgets. It
writes each instance's internal, switching and leakage power, each pin with
its net and activity, the ports, and then each register's power once more
with all its pins but the clock held still. That second figure is the
internal power of the clock pin alone, at each pin's own share of time high.
``scripts/power_split.py`` classifies every instance, adds the figures and
compares them with ``report.json``.

The activity is the one that the sign-off's power check applied, from its
``activity/activity.tcl``. The sign-off ran the bench's ``workload`` test with
``clk`` at 1 ns and ``ring_clk`` at 10 ns on the routed netlist in the
simulator, without cell delays, and counted every net's transitions and
time high over 25,908 ns at the partition and 26,158 ns at the top
(``workload_ns``). That span holds the configuration, the 11,870-cycle virus
window and the drain, so every figure here is an average over the whole
run. The partition's run counts ``u_chan0`` in the cluster bench, and the top
counts each of its four partitions with that one split, as the sign-off
does. The script sets each entry on its pin or input port with
``set_power_activity`` and propagates nothing. All 126,291 connected pins of
the partition and 257,744 of the top hold the workload's activity, the same
counts that the sign-off gives.

::

  make power_split BUILD=<release build> POWER_SPLIT_DIR=<scratch folder> \
    POWER_CHAN=frl_chan_bist POWER_TOP=frl_cluster_bist

  POWER_RUN=<build>/signoff/frl_chan_bist POWER_TSV=<scratch>/frl_chan_bist.tsv PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    openroad -no_splash -threads 4 -exit scripts/power_split.tcl
  (the same for frl_cluster_bist)
  python3 scripts/power_split.py \
    --partition <scratch>/frl_chan_bist.tsv <build>/signoff/frl_chan_bist/report.json signoff/frl_chan_bist.limits.toml \
    --top <scratch>/frl_cluster_bist.tsv <build>/signoff/frl_cluster_bist/report.json signoff/frl_cluster_bist.limits.toml

Both levels took 4.5 minutes on 4 threads.

Classification
--------------

The clock network is traced from each register's clock pin back to its
port, through buffers, inverters and clock gates, and forward from the ports
to the repeaters that feed only the SRAMs' and partitions' clock pins. Its
switching power is that of the clock wires and of the sinks' clock pins. A
register is a cell with a register clock pin, and its clock pin power is
taken from its internal power. Each SRAM counts its Liberty power and the
limits' 0.2 mW (``power.macro_mw``). The threshold voltage is read from the
cell name (``_SL``, ``_L``, ``_R``). Fill, decap and tap cells have no
Liberty view and no power.

An instance named within a unit (``u_stage_q.tail[0]...``) belongs to it.
Synthesis and repair left most combinational cells without a hierarchical
name, so each of them takes the unit that most of its loads belong to,
which counts logic with the registers that it feeds, and failing that the
unit of its drivers. Macros lend their unit to no neighbour. Cells that join
only ports, macros and each other count with the rest.

=============================  ========  ===========
instances                      frl_chan  frl_cluster
=============================  ========  ===========
in the clock network           249       689
by their name                  6,687     13,366
by their loads                 23,521    45,558
by their drivers               1,202     4,414
joining only ports or macros   0         128
=============================  ========  ===========

Split by category
-----------------

The partition, in mW:

===========================  ======  ========  =========  =======  ======  ======
category                     cells   internal  switching  leakage  total   share
===========================  ======  ========  =========  =======  ======  ======
clock buffers and inverters  245     0.817     1.518      0.001    2.337   10.8%
clock gates                  4       0.001     0.000      0.000    0.002   0.0%
registers, clock pins        6,015   4.476     0.000      0.000    4.476   20.8%
registers, data and outputs          0.284     0.140      0.016    0.440   2.0%
combinational logic          25,391  0.666     1.382      0.025    2.073   9.6%
SRAMs, Liberty               4       10.784    0.120      0.516    11.419  53.0%
SRAMs, 4 x 0.2 mW added              0.800     0.000      0.000    0.800   3.7%
total                        31,659  17.828    3.160      0.558    21.546  100.0%
===========================  ======  ========  =========  =======  ======  ======

The top, with each partition at 21.546 mW, in mW:

===========================  ======  ========  =========  =======  =======  ======
category                     cells   internal  switching  leakage  total    share
===========================  ======  ========  =========  =======  =======  ======
clock buffers and inverters  689     2.802     4.623      0.002    7.427    5.4%
clock gates                  0       0.000     0.000      0.000    0.000    0.0%
registers, clock pins        11,654  14.261    0.000      0.000    14.261   10.3%
registers, data and outputs          3.253     4.732      0.032    8.018    5.8%
combinational logic          51,808  3.481     6.332      0.094    9.907    7.2%
SRAMs, Liberty               4       10.801    0.421      0.516    11.738   8.5%
SRAMs, 4 x 0.2 mW added              0.800     0.000      0.000    0.800    0.6%
partitions, 4 x 21.546       4       86.184    0.000      0.000    86.184   62.3%
total                        64,159  121.583   16.108     0.644    138.334  100.0%
===========================  ======  ========  =========  =======  =======  ======

The whole block, with the partitions' own split in place of their total, in
mW:

===========================  =========  ============  ===========  ======
category                     top's own  4 partitions  whole block  share
===========================  =========  ============  ===========  ======
clock buffers and inverters  7.427      9.347         16.774       12.1%
clock gates                  0.000      0.006         0.006        0.0%
registers, clock pins        14.261     17.903        32.164       23.3%
registers, data and outputs  8.018      1.760         9.777        7.1%
combinational logic          9.907      8.293         18.200       13.2%
SRAMs, Liberty               11.738     45.676        57.413       41.5%
SRAMs, added per macro       0.800      3.200         4.000        2.9%
total                        52.150     86.184        138.334      100.0%
===========================  =========  ============  ===========  ======

Leakage by threshold voltage, in mW. The partition holds 215 SLVT and
31,440 LVT cells and the top 2,410 and 61,741, and neither holds an RVT
cell:

=========  ========  =========  ============  ===========
leakage    frl_chan  top's own  4 partitions  whole block
=========  ========  =========  ============  ===========
SLVT       0.003     0.042      0.011         0.053
LVT        0.040     0.086      0.158         0.244
RVT        0.000     0.000      0.000         0.000
SRAMs      0.516     0.516      2.062         2.578
total      0.558     0.644      2.232         2.876
=========  ========  =========  ============  ===========

Split by unit
-------------

Each unit's column holds all power of its own cells. The clock network is a
row of its own, and the four slot clock gates of ``u_pkt_store`` stand in
it. The rest of the partition is the ring node, the configuration core, the
reset synchronizers, the input registers and the line counters. In mW:

=============  ======  =========  =============  ======  =====  ======  ======
unit           cells   registers  combinational  SRAMs   clock  total   share
=============  ======  =========  =============  ======  =====  ======  ======
u_sep          664     0.300      0.039          0.000   0.000  0.339   1.6%
u_line_buf     1,224   0.296      0.328          12.219  0.000  12.843  59.6%
u_pkt_store    8,768   0.025      0.128          0.000   0.000  0.152   0.7%
u_blank        570     0.107      0.002          0.000   0.000  0.109   0.5%
u_pace         80      0.018      0.002          0.000   0.000  0.020   0.1%
u_stage_q      8,361   2.258      0.335          0.000   0.000  2.593   12.0%
u_sched        2,711   0.203      0.189          0.000   0.000  0.392   1.8%
u_sb_build     5,634   1.187      0.760          0.000   0.000  1.947   9.0%
u_mbist        1,583   0.200      0.214          0.000   0.000  0.414   1.9%
rest           1,815   0.322      0.077          0.000   0.000  0.398   1.8%
clock network  249     0.000      0.000          0.000   2.338  2.338   10.9%
total          31,659  4.916      2.073          12.219  2.338  21.546  100.0%
=============  ======  =========  =============  ======  =====  ======  ======

At the top the ring node holds ``u_cfg_node`` and the ring port registers,
and the rest the configuration core, the reset synchronizers, the tied
outputs and the buffers between partitions. In mW:

=============  ======  =========  =============  ======  =====  =======  ======
unit           cells   registers  combinational  macros  clock  total    share
=============  ======  =========  =============  ======  =====  =======  ======
u_fe0          11,016  3.105      1.297          0.000   0.000  4.402    3.2%
u_fe1          10,895  3.097      1.534          0.000   0.000  4.631    3.3%
u_fe2          10,775  3.095      1.373          0.000   0.000  4.468    3.2%
u_fe3          10,515  3.105      1.430          0.000   0.000  4.534    3.3%
u_fec_buf0-3   4       0.000      0.000          12.538  0.000  12.538   9.1%
u_fec_corr     7,541   0.918      0.203          0.000   0.000  1.121    0.8%
u_xbar         2,620   0.454      1.145          0.000   0.000  1.599    1.2%
u_nbr_pass     3,325   7.453      1.936          0.000   0.000  9.389    6.8%
u_lane_out     2,058   0.480      0.791          0.000   0.000  1.271    0.9%
ring node      807     0.019      0.003          0.000   0.000  0.021    0.0%
u_mbist        3,127   0.309      0.188          0.000   0.000  0.497    0.4%
rest           783     0.245      0.006          0.000   0.000  0.251    0.2%
clock network  689     0.000      0.000          0.000   7.427  7.427    5.4%
partitions     4       0.000      0.000          86.184  0.000  86.184   62.3%
total          64,159  22.278     9.907          98.722  7.427  138.334  100.0%
=============  ======  =========  =============  ======  =====  =======  ======

Register activity and the gating bound
--------------------------------------

A register's output toggles at most once a cycle, so its toggles per cycle
of its clock port are the share of cycles whose value is new. A load of an
equal value does not show, so the share of loads can be higher. The bound
is what gating the idle cycles would save at best: for each register its
clock pin power times the share of its clocked cycles without a new value,
and with leaves also the same share of its leaf's dynamic power (the leaf
buffer's, or clock gate's, internal and switching power shared equally among
the pins on its net). It takes an ideal enable for each register, counts no
gate or enable logic and no tree above the leaves, and counts a load of an
equal value as idle.

The partition:

===========  =========  =========  ============  ===========  ===========  ===========
unit         registers  new value  never change  clock pins   bound, pins  bound, with
                                                 (mW)         (mW)         leaves (mW)
===========  =========  =========  ============  ===========  ===========  ===========
u_sep        197        15.1%      3             0.230        0.195        0.273
u_line_buf   214        8.2%       75            0.255        0.235        0.329
u_pkt_store  2,062      0.0%       770           0.018        0.018        0.027
u_blank      87         0.3%       53            0.106        0.106        0.146
u_pace       14         4.5%       3             0.017        0.016        0.022
u_stage_q    1,936      0.7%       0             2.225        2.210        3.129
u_sched      146        10.4%      12            0.172        0.154        0.216
u_sb_build   832        12.2%      6             0.965        0.848        1.189
u_mbist      159        0.0%       94            0.199        0.199        0.277
rest         368        4.3%       194           0.289        0.271        0.375
total        6,015      3.2%       1,210         4.476        4.253        5.984
===========  =========  =========  ============  ===========  ===========  ===========

The top:

===========  =========  =========  ============  ===========  ===========  ===========
unit         registers  new value  never change  clock pins   bound, pins  bound, with
                                                 (mW)         (mW)         leaves (mW)
===========  =========  =========  ============  ===========  ===========  ===========
u_fe0        2,213      8.6%       808           2.679        2.457        3.509
u_fe1        2,213      8.6%       808           2.679        2.457        3.525
u_fe2        2,213      8.6%       808           2.679        2.456        3.497
u_fe3        2,213      8.6%       808           2.679        2.457        3.494
u_fec_corr   729        0.0%       704           0.916        0.916        1.287
u_xbar       280        21.6%      8             0.325        0.255        0.372
u_nbr_pass   912        88.8%      0             1.397        0.156        0.213
u_lane_out   292        23.9%      0             0.337        0.258        0.362
ring node    145        0.5%       59            0.018        0.018        0.027
u_mbist      247        0.0%       134           0.308        0.308        0.443
rest         197        0.0%       171           0.244        0.244        0.350
total        11,654     14.6%      4,308         14.261       11.982       17.079
whole block  35,714     6.9%       9,148         32.164       28.993       41.015
===========  =========  =========  ============  ===========  ===========  ===========

The staging queue ``u_stage_q`` is the largest single case: 1,936 registers
whose value is new in 0.7% of cycles take 2.2 mW of clock pin power in each
partition, and at best 3.1 mW of each partition's 21.5 mW could be saved by
gating them. The slot registers of ``u_pkt_store`` are gated already and
take 0.018 mW. In the front ends 808 of 2,213 registers never change, and
the corrector stays idle because the workload injects no errors. The
neighbour bus loads a new value in 88.8% of cycles, and gating it would
gain little.

Agreement with the sign-off
---------------------------

The sign-off's groups are its clock network, all registers, the rest of the
cells and the macros, which at the top hold the partitions. The sums agree
with every figure of both ``report.json`` files:

======================  ==========  ==========  ============  ============
figure (mW)             frl_chan,   frl_chan,   frl_cluster,  frl_cluster,
                        sign-off    this split  sign-off      this split
======================  ==========  ==========  ============  ============
power_mw                21.546      21.546      138.334       138.334
clock_power_mw          2.338       2.338       7.427         7.427
sequential_power_mw     4.916       4.916       22.278        22.278
combinational_power_mw  2.073       2.073       9.907         9.907
macro_power_mw          12.219      12.219      98.722        98.722
leakage_power_mw        0.558       0.558       0.644         0.644
======================  ==========  ==========  ============  ============

::

  RESULT frl_chan split 21.546 mW, sign-off 21.546 mW, within 2%
  RESULT frl_cluster split 138.334 mW, sign-off 138.334 mW, within 2%
  PASS power split

The script fails when a level misses ``power_mw`` by more than 2%, when an
input file, a figure or a section of the table is missing, when a row can't
be read, when a connected pin has no workload activity, or when an
instance has no class or unit. It was seen to fail on three bad inputs:

::

  partition table cut after 150,000 lines:
  FAIL power split: cut.tsv has no end row; the table is cut short
  report.json with power_mw raised by 3%:
  RESULT frl_chan split 21.546 mW, sign-off 22.192 mW, outside 2%
  FAIL power split: a level misses the sign-off power by more than 2%
  one inverter renamed to a cell without a threshold voltage:
  FAIL power split: _23757_ (INVx1_OTHER) has no threshold voltage in its name

Each exited with 1.

What was not done
-----------------

The kit's SRAM views give the read data arcs as ``rising_edge``, with which
the timer drops the activity set on the read data pins and 0.12 mW of the
partition's switching power. The script therefore reads the sign-off's own
copies of the macro views, whose arcs are combinational. The activity comes
from a run without cell delays, so glitch power is left out, and the SRAMs'
power is their typical Liberty figure plus 0.2 mW, an estimate. The
partitions ``u_chan1`` to ``u_chan3`` were not annotated on their own. The
unit of a cell without a hierarchical name follows its connections, not the
RTL, so logic between two units counts with the one that it feeds. The
gating bound shares each leaf equally by pin and not by capacitance, and no
gating was tried. Only TT and release 1.1 were split, and the figures were
not checked against a second power tool.
