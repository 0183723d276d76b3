Integration notes
=================

The cluster is delivered as one hard block, ``frl_cluster``, of 348.84 x
280.8 um in ASAP7. It holds the four channel partitions ``u_chan0`` to
``u_chan3``, the spine with the four front ends and their FEC buffers, the
shared corrector, the crossbar and the lane output registers, and 20 SRAM
macros. You place it with its outline, pins and bump pads as delivered. It
takes four FRL input links on its west edge and sends four output links
from its east edge. The neighbouring cluster's crossbar bus passes through
it from north to south, the configuration ring and the test pins are on
the south edge, and the supply enters through 42 bumps onto M9. Every top
port is registered next to its pin.

These notes describe release 1.4, whose two levels are signed off on the
build of its release run 14r (``runs/r14r_release.rst``). Its clock
arrivals and port margins below come from that run. Other figures that
depend on the routed layout come from the run that each section names, and
from run 5 (``runs/r05_second_pass.rst``) where none is named. Every
release since run 5 keeps its outline, pins, macros and bumps. The open
items that concern integration are listed at the end.

Pins
----

The table gives the pins of the run 5 layout by edge, in microns from the
die's south-west corner. Exact pin shapes are in the top's LEF view. The
west and east pins stay inside the spine, which runs from y = 95.04 um to
y = 185.76 um between the two partition rows.

============  ======================================  =====  ===========  ==============================
edge          ports                                   pins   layer        place along the edge
============  ======================================  =====  ===========  ==============================
west          ``clk``, ``rst_n``                      2      M4           y = 140.41 and 139.40
west          ``rx_l0_*`` to ``rx_l3_*`` (72 data     292    M4           y = 146.4 to 178.1
              bits and ``valid`` each)
east          ``tx_c0_*`` to ``tx_c3_*`` (72 data     292    M4           y = 119.5 to 161.3
              bits and ``valid`` each)
north         ``nbr_xbar_in[303:0]``                  304    M5           x = 289.500 to 318.588
south         ``nbr_xbar_out[303:0]``                 304    M5           x = 289.500 to 318.588
south         ``ring_clk``, ``ring_rst_n``,           38     M5 (22),     x = 140.0 to 200.0
              ``ring_in_*``, ``ring_out_*``,                 M7 (16)
              ``scan_en``, ``test_mode``,
              ``scan_in[7:0]``, ``scan_out[7:0]``
whole die     ``VDD``, ``VSS``                        2      M9 straps    north to south over the core
============  ======================================  =====  ===========  ==============================

The links of one edge are interleaved along it, not grouped by link. The
neighbour bus pins stand on every other M5 track (0.096 um apart) inside
the bus corridor, x = 289.024 to 319.024 um, and bit ``i`` leaves at the
same x where it enters. A cluster placed directly north or south of this
one, in the same orientation and at the same x, therefore meets these pins
by abutment.

The block uses every layer from M1 to M9. Signals are routed up to M7, and
M8 and M9 carry supply only, so route nothing of the chip over the block.

Partition pins
~~~~~~~~~~~~~~

You need the partition pins only if you rebuild the top. Each partition is
170.64 x 85.32 um and has all 172 signal pins on M5 along its south edge,
which faces the spine (``u_chan2`` and ``u_chan3`` are mirrored about x).
The pins stand at least ten M5 tracks apart. Its supply pins are its M5
straps, which the top reaches from M6.

The top routes over the partitions on M6 and M7: the neighbour bus crosses
``u_chan1`` and ``u_chan3`` inside its corridor, and the spine's own nets
detour over all four where the spine's east-west tracks run out. A
partition must therefore keep every layer above M5 free of wiring, and a
rebuilt partition must keep its LEF's obstructions to M1 to M5. Each level
is extracted alone, so the coupling between a partition's M5 and the top's
M6 is in neither level's parasitics and not in the flat timing. The flat
timing bounds it in two more runs, which load every top net over a
partition with twice the capacitance that the extraction rules give its
length over a whole M5 plane for setup at SS, and take that capacitance
away once for hold at FF. The README gives the slack that these runs leave,
which is the margin that covers the coupling.

==========================================  ============================
pins                                        place from the west end
==========================================  ============================
``grp_in_*``                                2 to 40 um
clocks, resets, ring and scan pins          62 to 104 um
``lane_out_*``                              128 to 168 um
==========================================  ============================

The partition keeps 250 ps of each cycle for its ``grp_in_*`` and
``lane_out_*`` pins (750 ps input and output delay) and leaves the rest to
the top's wires. Its ring pins have 4 ns like the top's. The partition's
ports are listed in the interface document, section *Partition ports*.

Clocks
------

=============  ========================  ===============================================
clock          period                    use
=============  ========================  ===============================================
``clk``        1.0 ns (``func``),        core of both levels
               10 ns (``shift``)
``ring_clk``   10 ns                     configuration ring, asynchronous to ``clk``
=============  ========================  ===============================================

Every register of the block is clocked on the rising edge. The two clocks
need no phase or frequency relation, because every crossing between them is
held data qualified by a synchronised request or acknowledge. The
constraints reserve 30 ps of setup and 8 ps of hold uncertainty on each
clock, which is the whole allowance for the jitter of the clocks that you
deliver. Each clock pin feeds the block's own tree, which keeps the
register clock slew within 60 ps at TT (29.6 ps in run 14r).

The constraints set no source latency. The edge at the clock pin is time 0,
and every port budget counts from the mean arrival of that clock at the
block's registers, its insertion delay. You therefore balance your tree so
that the registers on your side of each port are clocked at the block's
mean arrival, by giving each clock pin of the block that insertion delay as
its sink delay.

=============  ========  ========  ===================  =================================
clock          SS        FF        spread at SS         port registers from the mean, SS
=============  ========  ========  ===================  =================================
``clk``        478 ps    285 ps    432.1 to 496.9 ps    at most 16.7 ps
``ring_clk``   298 ps    180 ps    293.9 to 304.8 ps    at most 4.1 ps
=============  ========  ========  ===================  =================================

These are the mean arrivals of run 14r's routed top, from the final stage's
clock reports. The sign-off of the same layout measured 477 ps and 286 ps
for ``clk`` and 298 ps and 180 ps for ``ring_clk``. The last column is the
sign-off's port skew. Inside the block, the top's tree reaches the
partition clock pins at 230.7 to 243.7 ps (SS) and 135.7 to 148.6 ps (FF),
and each partition adds its own insertion delay of 234 ps (SS) and 136 ps
(FF). The core clock's arrivals over the registers and SRAMs of both
levels span 81.8 ps at SS in run 14r's flat timing, within the 100 ps that
the specification allows.

Port budgets
------------

The budget of a port is the time that your side of it may take, as input
or output delay against the mean clock arrival above. The block keeps the
rest of the cycle, less the uncertainty. Minimum delays are 0 ps, so the
block meets hold with no delay outside it. Every input, the clock pins
included, is timed with a ``BUFx2_ASAP7_75t_L`` driver and every port with
5 fF of load, so buffer your wires next to the pins. The last two columns give the block's own
worst margin on these paths in run 14r's flat timing, with both levels'
netlists and wires, in the ``func`` mode and for the scan ports in the
``shift`` mode.

=============================  ============  ===========  =============  ==============
ports                          clock         your side    setup at SS    hold at FF
=============================  ============  ===========  =============  ==============
``rx_l*``                      ``clk``       400 ps in    +221.4 ps      +10.4 ps
``tx_c*``                      ``clk``       450 ps out   +274.6 ps      +58.7 ps
``nbr_xbar_in``                ``clk``       500 ps in    +128.1 ps      +7.5 ps
``nbr_xbar_out``               ``clk``       500 ps out   +159.8 ps      +73.7 ps
``ring_in_*``                  ``ring_clk``  4 ns in      +5,626.3 ps    +62.6 ps
``ring_out_*``                 ``ring_clk``  4 ns out     +5,741.5 ps    +68.6 ps
``scan_in``, chains 0 to 7     ``clk``,      4 ns in      +5,636.5 ps    +13.8 ps
                               ``ring_clk``
``scan_out``, chains 0 to 7    ``clk``,      4 ns out     +5,587.7 ps    +76.8 ps
                               ``ring_clk``
=============================  ============  ===========  =============  ==============

The scan budgets hold in the ``shift`` mode, with its 10 ns clocks. In the
functional mode the scan ports carry no data and get half a cycle of their
clock (500 ps), so that their buffers and wires are still timed.

The neighbour bus budgets add up to the whole cycle. Between two clusters
in a column the wire and any clock skew between them are covered only by
the block's margins, which in run 14r were 159.8 ps on the driving
cluster's ``nbr_xbar_out`` and 128.1 ps on the receiving cluster's
``nbr_xbar_in`` for setup, and 73.7 ps and 7.5 ps for hold.
Abut the clusters so that the bus pins meet, feed their ``clk`` pins for
the same mean arrival, and time the joint flat.

``rst_n`` and ``ring_rst_n`` have no budget. Each is bounded inside the
block by a maximum delay of 1 ns from its pin to the synchronisers and
registers it reaches, and has no hold check. ``scan_en`` and ``test_mode``
are held constant in each mode and are not timed as they change, so you
change them only while both clocks are stopped.

Links, lanes and the neighbour bus
----------------------------------

An input link carries one 72-bit word of four 18-bit lane symbols in a
cycle marked by ``rx_l*_valid``, lane ``k`` in bits ``[18k+17:18k]``. It
must never carry more than two words in any three consecutive cycles,
which is 4 x 12 Gbps. An output link sends a word in each cycle where
``tx_c*_valid`` is high, at the rate and lane count of its channel, and
has no back-pressure, so your sink must take every word. With three lanes,
bits ``[71:54]`` of an output word are zero. Data bits of ``tx_c*_data``
are not reset and are meaningful only with ``valid``. The coding of words
and lanes is given in the specification, sections *Rates* and *Lane
coding*.

``nbr_xbar_in`` passes to ``nbr_xbar_out`` through exactly three registers,
so a word reaches the next cluster's input registers three cycles after it
reached this one's. The registers stand in the corridor's x range: the
entry stage in the north strip, one stage in the middle of the spine and
the exit stage in the south strip. The block does not look at the bus, no
``valid`` goes with it, and neither reset touches it, so it passes through
a core or ring reset unchanged. After power-up the first three words out
are unknown.

Configuration ring
------------------

The ring is a chain of five nodes on ``ring_clk``. Your ring master drives
``ring_in_*`` and reads ``ring_out_*``, both on the south edge. Both ports
are registered at the top's pins, and each node passes on every frame that
it does not take one ring cycle later, so a frame that no node takes passes
seven registers and leaves ``ring_out_*`` six ring cycles after the edge at
which ``ring_in_*`` was sampled.

=========  ============  ==========================
node       hop count     ``ID`` (address ``0x1F``)
=========  ============  ==========================
top        0             ``32'h46524C00``
u_chan0    1             ``32'h46524C01``
u_chan1    2             ``32'h46524C01``
u_chan2    3             ``32'h46524C01``
u_chan3    4             ``32'h46524C01``
=========  ============  ==========================

A frame is one unbroken run of cycles with ``ring_in_valid`` high, one byte
a cycle, and frames are separated by at least one cycle with ``valid``
low. A command frame is exactly 6 bytes:

======  =============================================================
byte    content
======  =============================================================
0       ``[7:6]`` op (``01`` write, ``10`` read), ``[2:0]`` hop count
1       register address
2 to 5  write data, least significant byte first (zero for a read)
======  =============================================================

A node takes a command whose hop count is 0 and passes any other with the
hop count one less. A command with a hop count above 4 is taken by no node
and comes back at ``ring_out_*`` as a command, with its hop count less 5.
Frames of op ``00`` and ``11`` pass unchanged. A node that takes a frame of
any other length than 6 bytes discards it and sends no response.

The node answers in the command's place with a 6-byte response: byte 0
holds op ``11`` and the status in ``[5:3]``, byte 1 the address and bytes 2
to 5 the register's value after the command (0 with status 3).

======  ===============================================================
status  meaning
======  ===============================================================
0       done
1       refused, because the core is in reset
2       refused, because the value is illegal (a ``CHAN_MODE`` pair
        outside the legal table)
3       refused, because there is no such register or it is read-only
======  ===============================================================

Status 1 takes precedence over 2: a write that is both illegal and made
while the core is in reset is refused with status 1.

Your master must follow these rules:

* Keep one command outstanding, and send nothing into the ring until its
  response has arrived. A node that is sending its response neither takes
  nor passes the frames that reach it.
* Expect each response within 40 ring cycles. A write to a core register is
  answered once the core holds the new value, and a status read once the
  snapshot has crossed. In the testbench an ``ID`` read took about 15 ring
  cycles and a core register write about 22.
* Treat a missing response as a lost command. A frame of the wrong length
  and a frame that meets a reset get none.
* Keep your own copy of every core register. A read of a core register
  returns the node's copy in the ring domain, which a ring reset sets back
  to its reset value while the core keeps the value in use.
* Clear ``EVENTS`` bits by writing ones to them.

Bring-up uses the registers below. Their fields are given in the
interface document, section *Registers*. Core registers cross into the
core, and writes to them are refused while it is in reset. Status registers
are read from a snapshot of the core, and ring registers stay in the ring
domain.

=======  =======  =================  ======  ===================================
node     address  register           kind    reset value
=======  =======  =================  ======  ===================================
top      0x00     ``XBAR_ROUTE``     core    0, every channel disconnected
top      0x01     ``FEC_CTRL``       core    1, correction on
top      0x02     ``BIST_CTRL``      core    0
top      0x10     ``LINK_STATUS``    status
channel  0x00     ``CHAN_MODE``      core    0, channel disabled
channel  0x01     ``PACE``           core    low water 16, high water 768
channel  0x02     ``BLANK_SCALE``    core    256
channel  0x03     ``BIST_CTRL``      core    0
channel  0x10     ``CHAN_STATUS``    status
both     0x11     ``EVENTS``         ring    0
both     0x12     ``BIST_STATUS``    status
both     0x1F     ``ID``             ring    see the table of nodes
=======  =======  =================  ======  ===================================

Resets
------

Both resets are active low and may be asserted asynchronously. Each level
synchronises each reset itself, so each reset enters five synchronisers,
one in the top and one in each partition. A synchroniser asserts at once
and releases after two edges of its clock. The control registers reset
synchronously from these synchronisers, so keep each clock running while
its reset is asserted and released. Datapath registers and SRAM contents
are not reset.

================  ========================================  ========================================
effect            ``rst_n`` alone (core)                    ``ring_rst_n`` alone (ring)
================  ========================================  ========================================
resets            the core of the top and of all four       the five ring nodes. Their register sets
                  partitions: front ends, corrector,        go back to their reset values with the
                  crossbar, channels, BIST controllers      configured bit clear, and events and
                  and the core side of the ring crossing    frames in flight are lost
during the reset  input words are ignored, ``tx_c*_valid``  ``ring_out_valid`` is 0 and the ring
                  is 0, buffered data is lost, and the      takes no frames. The core keeps its
                  nodes refuse core register writes and     configuration and traffic runs on
                  status reads with status 1
after release     each level loads its configuration set    each node ignores ``ring_in_*`` until
                  from its ring node, within 40 core        ``valid`` has been low for a cycle
                  cycles if the ring is running and out of
                  reset. Ports accept traffic only after
                  that load
not touched       the ring nodes and their register sets,   the core and all traffic
                  the neighbour bus
================  ========================================  ========================================

In the functional mode ``test_mode`` must be 0. When it is 1, each
synchroniser's output follows its reset pin directly.

Start-up
~~~~~~~~

1. Hold ``scan_en`` and ``test_mode`` at 0, and start ``clk`` and
   ``ring_clk``.
2. Assert ``rst_n`` and ``ring_rst_n``.
3. Release ``ring_rst_n``, then ``rst_n``.
4. Wait until the core has loaded its set. A read of ``LINK_STATUS`` (top)
   or ``CHAN_STATUS`` (channel) that is answered with status 0 shows that
   the core of that level is out of reset and loaded.
5. Write the channels' ``CHAN_MODE``, ``PACE`` and ``BLANK_SCALE`` and the
   top's ``FEC_CTRL`` and ``XBAR_ROUTE``.
6. Start the input links.

The testbench holds both resets for 20 core cycles and releases the ring
first, and that is the only start-up order that was simulated. The RTL
also accepts the other order: a core that leaves reset first ignores its
links until the ring has left reset and sent it its set, which takes about
five ring cycles after ``ring_rst_n`` rises.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

You may reset either domain alone in mid-traffic. After a core reset alone
the core reloads the set that the nodes still hold, so you need not write
anything. A core register write that the node had already handed to the
core when the reset arrived is answered as done and loaded when the core
leaves reset.

Do not assert ``ring_rst_n`` while a write response is outstanding. After
a ring reset alone the core keeps running with its old set, but the first
write to a node makes the core copy that node's whole set, in which every
other register has its reset value. Rewrite every core register of each
node from your copy, and write first the register that holds the enables
(``XBAR_ROUTE`` at the top, ``CHAN_MODE`` at a channel). Their reset values
disable every channel, so any other register written first would stop the
traffic. Until the remaining registers are rewritten, the core runs with
their reset values.

Memory test
-----------

Each level has one March C- controller for its four macros: the top for the
FEC buffers ``u_fec_buf0`` to ``u_fec_buf3``, each partition for its line
banks ``u_line_buf.u_bank0`` to ``u_bank3``. You run it through the ring:

1. Stop the level's traffic. At the top, hold the links idle and clear the
   enables in ``XBAR_ROUTE``. At a channel, clear the enable in
   ``CHAN_MODE``. While the test runs, the macros are taken from the
   function.
2. Write 1 to ``BIST_CTRL``. The test starts when the core loads the new
   value.
3. Read ``BIST_STATUS`` until bit 0 (done) is set. Bit 1
   is set when any macro failed, and bit ``4 + n`` when macro ``n``
   failed, counting ``u_fec_buf0`` or ``u_bank0`` as macro 0.
4. Write 0 to ``BIST_CTRL``. This re-arms the controller.

The test runs a March C- pass over the 256 rows of all four macros at once
for each data background, seven passes on the line banks and eight on the
FEC buffers (see the plan, section *Memory test backgrounds*). The done bit
is set 17,925 cycles after the core's run bit rises at a channel and 20,485
at the top, about 17.9 us and 20.5 us at 1 GHz. The five controllers may
run together. The macros hold zeros afterwards, and traffic can start again
without a reset, as in the testbench's ``bist`` run. Note that a
``BIST_CTRL`` left at 1 starts the test again when the core reloads its set
after a core reset.

Test mode and scan chains
-------------------------

The block has one test mode, ``shift``. In it ``scan_en`` and ``test_mode``
are 1 and both clocks run at 10 ns. ``scan_en`` makes every scan flop take
its scan input and forces on the clock gates that synthesis adds, and
``test_mode`` forces the packet store's clock gates on and takes the reset
synchronisers' outputs from the reset pins. The scan shift simulation
held ``rst_n`` and ``ring_rst_n`` high and ran both clocks in phase. The
two clocks need no phase relation in this mode, because no chain passes
from one clock to the other.

The top has eight chains on its south edge. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Each chain stays in one clock domain and
passes the partitions' own chains through their scan pins. The first stages
of the synchronisers and the reset synchronisers' flops are in no chain.

=====  ============  ==============  ======  =========================================
chain  clock         flops (run 5)   parity  content
=====  ============  ==============  ======  =========================================
0      ``clk``       5,827           1       the three core chains of ``u_chan0``
1      ``clk``       5,827           1       the three core chains of ``u_chan1``
2      ``clk``       5,827           1       the three core chains of ``u_chan2``
3      ``clk``       5,827           1       the three core chains of ``u_chan3``
4      ``clk``       5,729           1       the top's own core flops, west part
5      ``clk``       5,728           0       the top's own core flops, east part
6      ``ring_clk``  353             1       71 top ring flops, then the ring chains
                                             of ``u_chan0`` and ``u_chan1``
7      ``ring_clk``  353             1       71 top ring flops, then the ring chains
                                             of ``u_chan2`` and ``u_chan3``
=====  ============  ==============  ======  =========================================

The chains hold 35,471 flops in all. Each partition has four chains of its
own (1,943, 1,942 and 1,942 flops on ``clk`` and 141 on ``ring_clk``,
5,968 in all). The lengths follow the placement and can change with the
final routed run. The chain order of a build is written to
``build/frl_cluster/scan_chains.tsv``.

ASAP7's scan flop has only an inverted output, so every flop passes on the
complement of what it holds. A bit applied at ``scan_in[i]`` appears at
``scan_out[i]`` after as many shift edges as the chain has flops, inverted
when the chain's parity is 1. The longest chain takes 5,827 shifts, 58.3 us
at 100 MHz. The scan shift simulation passed every chain of run 5's routed
netlists at both levels with the lengths and parities above.

While the chains shift, the output ports follow the flops behind them, so
``tx_c*``, ``nbr_xbar_out`` and ``ring_out_*`` carry scan data. Apply both
resets after shifting and before functional use, because every control
register then holds scan data. No capture cycle is defined. Neither the
constraints nor any simulation cover the block with ``scan_en`` at 0 and
``test_mode`` at 1, and no test patterns exist for it.

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the top
grid's M9 straps, which run north to south over the whole core, 2 um wide
and alternating VSS and VDD every 3.125 um (55 of ``VDD`` and 56 of
``VSS``), and every partition takes its supply from the top through its own
M5 straps. The grid's straps, widths and vias are derived in the plan, and
doc/power.rst gives the currents and drops that you integrate against.

The supply enters through 42 bumps on a 50 um pitch over the whole block,
7 columns by 6 rows centred on the die, ``VDD`` and ``VSS`` alternating in a
checkerboard. Each bump lands on a 16 um square pad. The table gives the
pad centres, and ``flow/frl_cluster.bumps.csv`` holds the same list, which
``make bumps`` writes with ``scripts/bumps.py`` from the settings in
``flow/frl_cluster.cfg.tcl``.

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

The layout holds no pad shapes. You place each pad over its centre and
connect it only to the M9 straps of its own rail under it, because straps
of both rails pass under every pad. The sign-off drop analysis feeds each
rail at those strap points.

The drop inside the block is budgeted at 3% at 1.25 times the power of the
power-virus workload. At the workload's own power the partitions keep 0.5%
and the top 1.9%. The flat analysis of run 6 took 140.9 mW for the
workload at TT, SRAMs included at 3 mW each, against 142.3 mW from the two
levels' sign-off power, which counts each SRAM at its Liberty figure plus
0.2 mW. At 1.25 times that power over 0.63 V each rail carries about
280 mA, 13.4 mA a bump on average. The share of each bump follows the drop
map, not the average, and all these figures rest on the SRAMs' typical-only
views. doc/power.rst gives the currents and drops of release 1.0 (run 8r),
whose two levels come to 137.2 mW at the workload's power, about 272 mA a
rail and 13.0 mA a bump on average at 1.25 times that power.

What the chip provides
----------------------

==================  ====================================================================
item                requirement
==================  ====================================================================
core clock          ``clk`` at 1.0 GHz, at 100 MHz in ``shift``, its jitter within
                    30 ps (setup) and 8 ps (hold), balanced for the block's insertion
                    delay as given under *Clocks*
ring clock          ``ring_clk`` at 100 MHz, asynchronous to ``clk``, balanced likewise
resets              ``rst_n`` and ``ring_rst_n``, active low, with their clocks
                    running, released in the start-up order above
test controls       ``scan_en`` and ``test_mode`` at 0 in function and 1 in ``shift``,
                    changed only with both clocks stopped, and a scan driver for the
                    eight chains at 100 MHz
links               four sources of at most two words in three cycles, four sinks
                    without back-pressure, within the port budgets
neighbour bus       the 304-bit bus from the cluster to the north, and the cluster or
                    sink to the south, abutted at the corridor
ring master         a controller that follows the rules under *Configuration ring*
                    and keeps a copy of every core register
supply              ``VDD`` and ``VSS`` through the 42 pads of the bump map, about
                    280 mA per rail at 1.25 times the workload's power
==================  ====================================================================

The supply voltage at the pads is not set here. The block is timed at SS
(0.63 V, 100 C) for setup and at FF (0.77 V, 0 C) for hold, and its drop
analyses take 0.63 V as the supply, so your supply at the pads, less the
block's own drop, must stay within the voltages of those corners.

Open items at hand-off
----------------------

Release 1.4 has no open item: both levels give SIGNOFF PASS and every own
check passes on the build of its release run 14r (README). Every release
keeps release 1.0's pins, outlines, scan ports and ring interface, so an
integration of an earlier release can take release 1.4's views in their
place. Release 1.4 rebuilt both clock trees, and the top's mean ``clk``
arrival is about 30 ps later than release 1.3's, so balance your tree to
the arrivals above and not to an earlier release's. Release 1.4 mends the
lines sent of ``LINE_COUNT`` across a disable (doc/release.rst).
Each bit of the neighbour bus crosses the east partitions in the corridor
on one M7 wire for each hop, and no bus wire over a partition leaves the
corridor. The weaknesses that
concern integration are listed in the release note (doc/release.rst):
the coupling bound of the top's wires over the partitions, and the spine
nets that detour over them.

Hand-off views
--------------

Each level is handed over as a set of views written from its final routed
database. ``make views`` writes them for both levels into
``build/views/frl_chan/`` and ``build/views/frl_cluster/``, and ``make
views_frl_chan`` or ``make views_frl_cluster`` writes one level. ``make
signoff`` writes them too, after its checks. The views are build outputs
and are never committed. In the table, ``LEVEL`` stands for ``frl_chan`` or
``frl_cluster``.

Release 1.1's views are written by its own commit, ``9bb22db``, with
``make views_eco_frl_chan`` and ``make views_eco_frl_cluster`` into
``build/eco/views/LEVEL/``. Their LEF is the same as release 1.0's, since
the change kept the pins and the outline.

=====================  ===========================  ========================  =====================
view                   corner or mode               file                      target
=====================  ===========================  ========================  =====================
merged layout (GDS)    none                         ``LEVEL.gds``             ``views_LEVEL``
abstract (LEF)         none                         ``LEVEL.lef``             ``views_LEVEL``
timing view (Liberty)  SS, 0.63 V, 100 C            ``LEVEL_slow.lib``        ``views_LEVEL``
timing view (Liberty)  TT, 0.70 V, 25 C             ``LEVEL_typical.lib``     ``views_LEVEL``
timing view (Liberty)  FF, 0.77 V, 0 C              ``LEVEL_fast.lib``        ``views_LEVEL``
netlist                none                         ``LEVEL.v``               ``views_LEVEL``
netlist with supplies  none                         ``LEVEL_pg.v``            ``views_LEVEL``
parasitics (SPEF)      the kit's one RC model       ``LEVEL_rc0.spef``        ``views_LEVEL``
constraints (SDC)      ``func``                     ``LEVEL_func.sdc``        ``views_LEVEL``
constraints (SDC)      ``shift``                    ``LEVEL_shift.sdc``       ``views_LEVEL``
=====================  ===========================  ========================  =====================

The partition's LEF and timing views are copies of its abstract (``make
abstract_frl_chan``), the same files that the top was built against. The
top's LEF and timing views are written by ``views_frl_cluster`` in the same
way.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS is the merged layout with the kit's cells, and the top's GDS holds
the partition's layout as one cell placed four times. The kit has no layout
for its SRAMs, so ``fakeram_256x64`` and ``fakeram_256x128`` are empty cells
in both files, and you must replace them with the memories' own layout.

The LEF gives every signal pin, an obstruction over the whole outline on
each layer that the level uses, and the supply pins ``VDD`` and ``VSS``.
The supply pins are the straps of the grid's top layer, which the power grid
script declares as the level's pins: the M5 straps in ``frl_chan``, and
the M9 straps in ``frl_cluster`` (55 of ``VDD`` and 56 of ``VSS``, 2 um
wide). The bumps are not drawn in the layout, and their places are listed
in ``flow/frl_cluster.bumps.csv``. Note that the top's M9 obstruction covers
its M9 supply pins, so the bumps must land on the pins directly, and no
signal may cross the block on M8 or M9.

Timing views
~~~~~~~~~~~~

Each corner's view is written in a session of its own, because with several
corners loaded the fast view takes the slow clock-to-output. The views are
written from the constraints of the layout flow, in which ``scan_en`` and
``test_mode`` are free, so each model holds the arcs of both modes. Port
drivers are left out, because the model would count their delay into every
arc. The SRAMs have one view for every corner, derated by 10% in the
constraints, and the top's views take the partition's view of the same
corner. The model leaves out exceptions with a ``-to`` list, which are the
bounds on the crossings between ``clk`` and ``ring_clk``, so it can be
tighter than the layout. On run 5 the top's clock-to-output at
``tx_c0_valid`` (least slew and load) reads 523 ps at SS, 387 ps at TT and
309 ps at FF.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``LEVEL.v`` leaves out supply pins and the cells without logic (taps,
fillers and decaps), for simulation, timing and equivalence. ``LEVEL_pg.v``
keeps every cell with its ``VDD`` and ``VSS`` connections, for LVS and power
analysis. In the top's netlists each partition is an instance of
``frl_chan`` (``u_chan0`` to ``u_chan3``), described by the partition's own
netlist.

The kit's extraction rules hold one model, which sign-off uses at SS, TT
and FF alike, so each level has one SPEF. The views script reads the number
of models from the rules, writes one SPEF for each, and stops when the rules
do not give that number. The top's SPEF holds only the top's nets. For flat
timing, read the partition's SPEF once for each instance
(``read_spef -path u_chan0`` and so on).

Constraints
~~~~~~~~~~~

The committed SDC of each level holds both modes and picks one by the
variable ``SIGNOFF_MODE``, as sign-off reads it. The views script reads it in
each mode on the final layout, with its SPEF and propagated clocks, and
writes the result as a plain SDC whose header names the script and the
source. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case
analysis and ``clk`` runs at 1 ns. In ``shift`` they are held at 1 and both
clocks run at 10 ns. Port drivers and loads are included. The reasons for
each exception are given in ``constraints/LEVEL.sdc``.

The port budgets count from a reference register, which the written SDC
names. It is picked at the mean clock arrival at SS and FF together. On run
5 the arrival of the core clock's register lies within 0.44 ps of the mean
at both corners in ``frl_chan`` and within 0.04 ps in ``frl_cluster``, and
that of the ring clock's within 0.12 ps. Sign-off picks the register at
each corner in turn, so its budgets can differ from the delivered SDC's by
that much. The reference register was not measured at TT.

Checks and what was run
~~~~~~~~~~~~~~~~~~~~~~~

``make views_LEVEL`` lists every view with its size, and fails when one is
missing or empty or when the LEF has no ``POWER`` or no ``GROUND`` pin. You
can see it fail by emptying a file in the views folder. On run 5, an
emptied ``frl_chan_fast.lib`` and a LEF whose ground pin was changed to
``USE SIGNAL`` each made the target fail with the file's name, and
``make views_frl_chan RCX_RULES=/dev/null`` stopped at the SPEF for want of a
model count.

On copies of run 5's final databases, ``make views`` with two router
threads took 1 min 42 s and 2 min 10 s in two runs, of which ``frl_chan``
took 17 s. When nothing has changed, it only lists the views. Each written SDC
was read back on the same database at SS and FF, and gave the same worst
setup and hold slack as the committed SDC in that mode, at both levels and
in both modes. The LEF and timing views have not been read by a chip-level
flow, and the timing views have not been compared with the layout's own
timing, which sign-off does not judge either. The views carry the state of
the database that they come from.

The stage stamps hash the paths of their files, so a build folder copied to
another place looks changed, and make would rerun its stages. To write views
from such a copy, mark its final stages as done::

    make views BUILD=DIR -o DIR/frl_chan/final.done \
      -o DIR/frl_chan/abstract.done -o DIR/frl_cluster/final.done
