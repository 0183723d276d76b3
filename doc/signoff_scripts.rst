Project sign-off scripts
========================

The sign-off command does not time the cluster flat, does not solve the
partitions and the top in one supply grid, and does not shift the scan
chains. These scripts cover those targets and the level targets of the
specification that the command leaves open. Each reads the routed databases
of both levels from a build folder (``build/`` unless you name another),
prints its progress, ends with one ``PASS`` or ``FAIL`` line that carries its
figure, and exits non-zero on a fail. A missing or unreadable input, a tool
that is not installed, a time-out or a line that it cannot parse is a fail.

==============================  =============================================  ==========================
script                          checks                                         limit
==============================  =============================================  ==========================
``scripts/flat_timing.py``      setup and hold in ``func`` and ``shift``,      slack >= 0, skew 100 ps,
                                flat, core clock skew across the hierarchy     every register clocked
                                and the worst slack of each port group;
                                ``func`` again with the bound on the
                                coupling to the partitions' M5
``scripts/flat_ir.py``          static drop of VDD and VSS, partitions and     3% of 0.63 V at 1.25 times
                                top in one grid                                the virus power
``scripts/scan_shift.py``       every chain shifts with its listed length and  exact
                                output parity
``scripts/check_levels.py``     partition utilization, top channel widths,     53%, 10 um, 28%, M5 and M7
                                SLVT share, routing layers
==============================  =============================================  ==========================

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA. It reads the slow (SS) or fast
(FF) LVT and SLVT Liberty and the SRAM views, links the top's final netlist
with the partition's, reads the partition's SPEF into each of ``u_chan0`` to
``u_chan3`` with ``read_spef -path`` and the top's SPEF, and reads
``constraints/frl_cluster.sdc`` with ``SIGNOFF_MODE`` set to the mode and the
tree marked as built. The derates come from the SDC. Setup is judged at the
slow corner and hold at the fast one. Skew is the spread of ``clk`` arrival
over the rising-edge registers and the SRAM clock pins of both levels, with
each arrival taken midway between early and late so that the derate does
not count as skew. The script's test that would leave the SRAMs out finds
no macro in a session that reads no LEF, so their clock pins count too,
which is the stricter measure; runs 12b and 12c had an SRAM pin as the
earliest point. Skew is held to 100 ps in both modes. The enables of all
clock gates are timed apart, and their worst setup and hold slack stand in
a table of their own. ``scripts/flat_timing.py`` runs the sessions, two at a time,
and prints the table and the worst paths that pass a partition pin::

    python3 scripts/flat_timing.py build --work /tmp/flat_timing --parallel 2

Two more sessions bound the coupling between the top's wires over the
partitions and the partitions' M5, which neither level's extraction holds.
The final stage lists each top net's length over the partitions on M6 and
M7 (``final_over_partition_nets.txt``). The script takes the largest
capacitance that the platform's extraction rules give an M6 or M7 wire over
a whole M5 plane (``Metal 6 OVER 5`` and ``Metal 7 OVER 5``) and writes two
copies of the top's SPEF, in which each listed net's ground capacitance
grows by twice that over its length for the ``func_slow_coupled`` session,
and falls by it once for ``func_fast_coupled``. Both are judged like the
other sessions. ``--coupling-scale`` multiplies the loads, and with 10 the
setup run fails; ``--no-coupling`` leaves these sessions out. The top's eco
stage repairs against the same bound, on a copy of its SPEF that
``scripts/coupled_spef.py`` writes with the functions of this script.

One session needs about 4 to 5 minutes and 2 GB. Every rising-edge
register of ``clk`` must have a clock arrival in both modes, and the script
names the first ones without it (``unclocked``) and fails.

Clock gates in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the shift mode ``test_mode`` holds the SE pin of the packet stores'
clock gates at 1, and ``scan_en`` that of the gates that synthesis adds. The kit's ICG cells pass the rising edge of GCLK only on
their unconditional CLK to GCLK arc, and give a fall-only arc the condition
``ENA + !ENA*SE``. With SE at 1 that condition is true, and OpenSTA then
disables the unconditional arc as its default. The 2,048 registers behind
the four gates of each partition, 8,192 in all, got no rising edge, and up
to run 9r the shift sessions left them untimed. Each partition's own
sign-off times them.

The shift sessions therefore set the SE pins of all clock gates to unknown
(``set_logic_dc``) before they read the constraints. This keeps every arc
of the gate and adds only its conditional enable checks, so no path is
dropped, and the mean register arrival of the port budgets counts these
registers as it does in the functional mode. OpenSTA warns on each gate
that the propagated value 1 differs from the constraint value X (Warning
1521), and times with X. The script then finds the registers behind each
gate through its clock buffers and prints their count and worst setup and
hold. ``--keep-test-enable`` leaves SE held at 1, as before run 11f, and
the shift sessions then fail.

Port groups
~~~~~~~~~~~

Each session prints the worst setup and hold slack of each group of top
ports, from the inputs and to the outputs, with the budgets of
``constraints/frl_cluster.sdc`` (Integration notes, Port budgets). A slack
is then the block's own margin when the outside takes its whole budget.
The budgets count from the mean register arrival of the flat session, which
takes the registers of both levels, where the top's own sign-off takes only
the top's.

================  =====  =========  ========================================
group             ports  direction  ports matched
================  =====  =========  ========================================
``nbr_xbar_in``     304  in         ``nbr_xbar_in*``
``nbr_xbar_out``    304  out        ``nbr_xbar_out*``
``rx``              292  in         ``rx_*``, the input links
``tx``              292  out        ``tx_*``, the output lanes
``ring_in``           9  in         ``ring_in_*``
``ring_out``          9  out        ``ring_out_*``
``scan_in``           8  in         ``scan_in*``
``scan_out``          8  out        ``scan_out*``
================  =====  =========  ========================================

The report of each session also holds the worst hold paths from
``nbr_xbar_in`` with their clock paths expanded. A group that matches no
port or has no timed path, or a session whose log lacks a group's figures,
fails the run, and so does a negative slack of the check that its corner
judges.

In run 11f, on the build of release 1.1, the script was seen to fail on
these inputs:

=============================================  ============================================
input                                          result
=============================================  ============================================
``--keep-test-enable``                         FAIL, 8,192 registers without a clock
                                               arrival in ``shift_slow`` and ``shift_fast``
a copy of ``flat_timing.tcl`` that prints no   FAIL, no port group figures in the log
port group figures
=============================================  ============================================

Flat IR drop
------------

``scripts/flat_ir.py`` builds one resistive grid for each rail from the
special nets of both DEFs: the M1 and M2 rails (joined along their length by
the row-long via arrays, so taken as one rail), the via stacks to the M5
straps, the partitions' M5 straps placed and mirrored as in the top, and the
top's M5 to M9 straps and vias. Each rail is fed where its M9 straps pass
under its own 16 um pads of ``flow/frl_cluster.bumps.csv``. Cell currents go
to the two nearest rail nodes, and each SRAM draws 3 mW over its pin vias.
All currents are taken at 1.25 times the workload power over 0.63 V, and the
grid is solved by preconditioned conjugate gradients.

================  ==========================================================
layer             resistance
================  ==========================================================
M1 to M7          the platform's wire values times the minimum width
                  (1.27, 0.83, 0.65, 0.49, 0.46, 0.38 and 0.40 ohm/sq)
M8, M9            8.4e-3 and 8.9e-3 kohm/um of the extraction rules times
                  the minimum width (0.34 and 0.36 ohm/sq), because the
                  technology LEF gives them no resistance
vias              the platform's value for one cut, over the cut count
================  ==========================================================

Partition cells take their power from the sign-off power report of the
partition under the top's workload (``power/instances.tsv``), by instance
name. Where no top report exists, each top cell takes the mean workload power
of its cell type in the partition, and the result is then an estimate. The
script writes one drop map for each rail (``ir_VDD.png``, ``ir_VSS.png``,
blue for no drop and red for 3%)::

    python3 scripts/flat_ir.py build --partition-power build/signoff/frl_chan/power/instances.tsv \
        --top-power build/signoff/frl_cluster/power/instances.tsv --maps /tmp/flat_ir

The top feeds a partition's M5 straps only where its own vias land on them.
The partition's share is the worst rise from the nearest such landing to a
rail node, and the top's share is the worst drop at a landing or on the
top's own rails.

On the partition alone, fed at every M5 node as the sign-off command feeds a
block, the same grid model gave 2.75 mV (VDD) and 2.87 mV (VSS) at the
workload power and 0.7 V. The sign-off IR check of the earlier partition
layout reported 2.54 mV and 3.02 mV.

For each rail the script also prints the via cuts by layer pair, the feed
nodes under each pad, and the worst node's drop layer by layer from the
pads down to its rail, each step read at the node of that layer nearest
the worst one. A pad without a feed node fails the run.

The script was seen to fail on these inputs, on run 6l's layout, whose
drop it passes at 2.55% (VDD) and 2.52% (VSS):

=============================================  =========================================
input                                          result
=============================================  =========================================
bump list without the pads at (274.42, 265.4)  FAIL, 3.27% and 3.83%
and (324.42, 265.4)
top DEF without the two M8 straps over the     FAIL, 6.42% and 7.80%
north strip's rows
no partition DEF                               FAIL, the DEF is missing
top DEF without its SPECIALNETS section        FAIL, section SPECIALNETS is missing
=============================================  =========================================

``scripts/grid_currents.py`` sums the workload power of each instance by
region of the routed layout (spine, FEC buffers, the bus register fences,
the strips and one partition), for the grid derivation of the plan.

Scan shift
----------

``scripts/scan_shift.py`` reads the level's ``scan_chains.tsv``, stages the
kit's logic cell models renamed for the L and SL cells, writes the flops
from their Liberty functions, and builds ``tests/scan_shift_tb.sv`` with the
final netlists, the clock gate and SRAM models of ``tb/models`` and the
generated chain table in Verilator. The testbench holds ``scan_en`` and
``test_mode`` at 1, runs both clocks at 10 ns, and shifts a random pattern
into every chain at once. A chain passes when, after its listed length, each
scan output bit equals the bit sent that many shifts less one earlier,
inverted when the listed parity is 1::

    python3 scripts/scan_shift.py build --level frl_cluster --jobs 4

The top's netlist names some clock buffers after the nets they drive, which
Verilator refuses, so the script renames those instances in its staged copy.
Note that the kit's own flop models pass data straight through in Verilator,
which is why the flops are written from their Liberty functions.

Level targets
-------------

``scripts/check_levels.py`` reads both routed DEFs. Utilization is the area
of cells, taps and macros (no fill or decap) over the box of the
partition's rows. The channels are the gaps at the west and east edges and
between the two partitions of each row, and the north and south strips; the
spine holds the FEC buffers and is not a channel. The SLVT share counts logic
cells of each level's own netlist, without fill, decap and taps::

    python3 scripts/check_levels.py build

The script also reports the top's utilization, with no limit, apart for
the spine and each strip: the area of the top's own cells and taps (no
fill, decap, SRAMs or partitions) whose origin lies in the region, over the
area of the region's rows. Rows are cut round the partitions, the FEC
buffers and their halos, so the rows are the placeable area. Run 6l gives
42.0% of the spine and 12.0% and 13.5% of the south and north strips. The
76% that run 5's record gave came from the router's design-area report,
which counts the partitions and SRAMs with the top's cells (74,353 um2)
over the whole core.

Figures on the snapshot
-----------------------

These figures were measured on a copy of the routed databases of both
levels of run 5, laid out at commit ``c4041a3``. The power came from the
sign-off power checks of the same layouts under the top's workload, and
every instance of both levels was matched by name.

=============================  ===============================  ==========
figure                         measured                         result
=============================  ===============================  ==========
partition utilization          52.6%                            pass
widest top channel             9.72 um (north strip)            pass
SLVT share                     1.2% partition, 3.8% top         pass
signal layers                  M5 partition, M7 top             pass
scan shift, top                8 chains, 35,471 flops           pass
scan shift, partition alone    4 chains, 5,968 flops            pass
four-state reset check         23 outputs                       pass
flat setup WNS, SS             +35.2 ps                         pass
flat hold WNS, FF              +2.8 ps                          pass
core clock skew, SS and FF     82.4 ps and 53.4 ps              pass
flat VDD drop                  6.93%                            fail
flat VSS drop                  10.94%                           fail
=============================  ===============================  ==========

Flat timing on the same databases:

==========  =========  =========  ========  ========  ==========  =========
run         setup WNS  setup TNS  hold WNS  hold TNS  skew        unclocked
==========  =========  =========  ========  ========  ==========  =========
func SS     35.2 ps    0          20.4 ps   0         82.4 ps     0
func FF     239.3 ps   0          2.8 ps    0         53.4 ps     0
shift SS    61.1 ps    0          23.6 ps   0         (82.4 ps)   8,192
shift FF    467.8 ps   0          4.8 ps    0         (53.4 ps)   8,192
==========  =========  =========  ========  ========  ==========  =========

The shift rows leave out the 8,192 registers behind the packet stores'
clock gates, which the script has timed since run 11f.

The worst hold paths cross the partition edge, from the output flops of
``u_chan1`` (``u_sb_build.lane_out_data``) to ``u_lane_out`` in the top,
with 10.4 ps at FF. At SS the partitions' registers and SRAMs see ``clk``
from 376.6 to 443.8 ps and the top's registers from 410.0 to 459.1 ps; the
earliest is a line bank's clock pin.

The drop rests on typical-only SRAM views. The power before the factor of
1.25 was 81.3 mW of cells and 60 mW of SRAMs. Most of the drop is in the
top grid: the worst points lie at the neighbour bus registers in the north
and south strips and in the spine's bus register fence, inside the
corridor's x range, where the top has no M7 strap. The partitions' own
share stays under 0.5%.

Flat timing of release 1.1
--------------------------

Run 11f timed the layouts of release 1.1 from the build of the release run
9r (its ``eco`` folder, commit ``9bb22db``) with the script as it now
stands::

    python3 scripts/flat_timing.py build/eco --work /tmp/flat_timing --parallel 4

==================  =========  ========  =========  =========  ========  ==================
run                 setup WNS  hold WNS  skew       unclocked  behind    behind the gates,
                                                               gates     setup / hold
==================  =========  ========  =========  =========  ========  ==================
func SS             25.5 ps    20.6 ps   80.0 ps    0          8,192     285.2 / 36.6 ps
func FF             270.5 ps   4.3 ps    51.6 ps    0          8,192     587.5 / 15.0 ps
shift SS            11.0 ps    20.6 ps   (80.0 ps)  0          8,192     9,285.2 / 36.6 ps
shift FF            463.8 ps   4.3 ps    (51.6 ps)  0          8,192     9,587.5 / 15.0 ps
func SS, coupling   23.7 ps    17.1 ps   83.7 ps    0          8,192     285.2 / 36.6 ps
func FF, coupling   275.6 ps   4.8 ps    49.7 ps    0          8,192     587.5 / 15.0 ps
==================  =========  ========  =========  =========  ========  ==================

Every TNS is 0. The shift mode keeps run 9r's worst setup (+11.0 ps at SS,
from ``rst_n`` into ``u_chan1`` and ``u_chan3``). Its mean register arrival
at FF now counts the registers behind the gates, which are among the
earliest, and fell by 2.3 ps to the functional mode's 248.4 ps. The scan
port path from ``scan_in[5]`` into ``u_fe1.u_slots`` therefore lost 2.5 ps
of hold and is now the worst at FF in both modes, at +4.3 ps against run
9r's +4.8 ps.

Worst slack of each port group in the functional mode, at the corner that
judges each check:

================  ============  ============  ==============================
group             setup at SS   hold at FF    with the coupling bound,
                                              setup / hold
================  ============  ============  ==============================
``nbr_xbar_in``   168.5 ps      10.7 ps       176.3 / 13.9 ps
``nbr_xbar_out``  181.4 ps      68.2 ps       169.9 / 63.8 ps
``rx``            277.3 ps      20.5 ps       277.4 / 20.9 ps
``tx``            337.0 ps      57.2 ps       336.9 / 56.8 ps
``ring_in``       5,773.2 ps    11.3 ps       5,779.5 / 14.8 ps
``ring_out``      5,788.4 ps    56.4 ps       5,780.0 / 53.6 ps
``scan_in``       119.3 ps      4.3 ps        107.7 / 8.0 ps
``scan_out``      161.9 ps      61.6 ps       152.2 / 57.7 ps
================  ============  ============  ==============================

The shift mode reads the same hold at FF for every group. Its setup at SS
is 9 ns larger on the core clock's groups and the same on the ring's, and
the scan ports read +5,619.3 ps in and +5,639.9 ps out. On release 1.0's
layouts, from the same build, every port figure lies within 3.2 ps of
these, and the shift mode reads +42.1 ps of setup at SS and +4.4 ps of hold
at FF with all 34,805 registers of ``clk`` timed.
