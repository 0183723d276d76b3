Implementation plan
===================

The cluster is built as one top level, ``frl_cluster``, and one hardened
partition, ``frl_chan``, placed four times as ``u_chan0`` to ``u_chan3``.
This plan gives the floorplan, the clocking and the units with the signals
between them. What the units do is in the specification.

Units and files
---------------

Every module has its own file. Shared modules are in ``rtl/common``, the
top's in ``rtl/top`` and the partition's in ``rtl/chan``.

============  =============================================  =================
module        job                                            instances
============  =============================================  =================
frl_cluster   top level                                      1
fe            link decode, lock, syndromes, buffer, release  ``u_fe0..3``
fec_corr      shared corrector                               ``u_fec_corr``
xbar          4x4 crossbar with route changes at boundaries  ``u_xbar``
nbr_pass      neighbour bus, three registers                 ``u_nbr_pass``
lane_out      output lane registers                          ``u_lane_out``
frl_chan      channel partition                              ``u_chan0..3``
sep           separation and packing                         ``u_sep``
line_buf      four banks, pointers, line-end queue           ``u_line_buf``
pkt_store     data-island store                              ``u_pkt_store``
blank         blanking measure and target                    ``u_blank``
pace          occupancy pacing loop                          ``u_pace``
stage_q       staging queue of ``STAGE_DEPTH`` groups        ``u_stage_q``
sched         output group choice                            ``u_sched``
sb_build      superblock rebuild and lane coding             ``u_sb_build``
cfg_node      ring node, register set, crossing              ``u_cfg_node``
cfg_core      core side of the crossing                      ``u_cfg_core``
mbist         March C- controller                            ``u_mbist``
sram_256x64   line bank wrapper with BIST mux                ``u_bank0..3``
sram_256x128  FEC buffer wrapper with BIST mux               ``u_fec_buf0..3``
clk_gate      clock gate with test enable                    several
sync_2ff      two-stage synchroniser                         several
reset_sync    reset synchroniser                             one per clock
============  =============================================  =================

Shared package ``frl_pkg`` holds the framing constants, the scrambler step
and the GF(2^8) multiply.

Conventions
-----------

* Control registers reset synchronously from the level's ``reset_sync``
  output of their clock (``rst`` active high inside units). Datapath
  registers have no reset.
* A group bus is ``*_valid``, ``*_data[63:0]``, ``*_sop`` and ``*_unrep``.
* Sequence numbers of the line buffer are 11 bits and wrap.
* A macro's read data is valid in the cycle after its access. Macro clocks
  are never gated.
* The macro inside each SRAM wrapper is named ``u_ram``.

Top level signals
-----------------

Front end to corrector, one set per link ``l``:

===================  ====  =======================================================
signal               dir   meaning
===================  ====  =======================================================
``req_valid``        fe    a flagged block waits
``req_slot[1:0]``    fe    its slot
``req_synd[127:0]``  fe    syndrome ``i`` of codeword ``j`` in ``[(4j+i)*8 +: 8]``
``req_ack``          corr  the corrector took it (one cycle)
===================  ====  =======================================================

Corrector to front ends, shared:

========================  =========================================
signal                    meaning
========================  =========================================
``cw_valid``              one correction entry
``cw_link[1:0]``          link
``cw_slot[1:0]``          slot
``cw_index[2:0]``         entry 0 to 7 of the slot's table
``cw_addr[5:0]``          slot word
``cw_lane[3:0]``          byte lane of the 128-bit word
``cw_value[7:0]``         value XORed into that byte
``cd_valid``              the block is finished (after its entries)
``cd_link``, ``cd_slot``  which block
``cd_unrep``              the block cannot be repaired
========================  =========================================

Front end outputs: the released group bus, ``locked``, one-cycle event
pulses (``ev_lock_lost``, ``ev_code_err``, ``ev_unrep``, ``ev_overrun``) and
its two 16-bit counters of repaired and unrepaired blocks, which saturate.

The crossbar takes the four group buses, ``locked`` and the route, and
registers one group bus per channel.

Partition signals
-----------------

``frl_chan`` registers its inputs at the pins (``in_*``) and ``sep`` reads
those registers.

==========================  =========  ====================================
signal                      from       meaning
==========================  =========  ====================================
``vid_valid/data``          sep        one video group
``vid_line_end``            sep        it ends a line
``pkt_valid/data``          sep        one data-island group
``pkt_first/pkt_last``      sep        its place in the packet
``pkt_abort``               sep        the packet was cut: discard it
``blk_group``               sep        one non-video payload group
``blk_video``               sep        a video header
``blk_line_end``            sep        a line end was marked
``wr_seq[10:0]``            line_buf   next sequence number to write
``rd_issue``                stage_q    read the next group of the buffer
``rd_seq[10:0]``            line_buf   next sequence number to read
``rd_valid/rd_data``        line_buf   macro read of last cycle, bank-muxed
``le_valid/le_seq``         line_buf   head of the line-end queue
``le_pop``                  sched      the head line end was scheduled
``sq_count``                stage_q    groups held
``sq_data``, ``sq_pop``     stage_q    head group and its removal
``ps_valid``                pkt_store  a packet is stored
``ps_data``, ``ps_pop``     pkt_store  next group of the head packet
``blank_target[15:0]``      blank      blanking owed after a line end
``video_go``, ``catch_up``  pace       registered pacing decisions
``out_seq[10:0]``           sched      next sequence number to hand out
``pl_valid/pl_data``        sched      the decided next payload group
``pl_line_end``             sched      it is the header that ends a line
``pl_take``                 sb_build   the output took it
``lines_out``               sb_build   a data word took a line end's header
``out_active``              sb_build   output is sending superblocks
==========================  =========  ====================================

The occupancy of the pacing loop is ``wr_seq - out_seq``. ``line_buf``
issues a read when ``rd_issue`` is high and ``rd_seq`` differs from
``wr_seq``, unless the write takes the bank; ``rd_valid`` in the next cycle
says whether it was issued.

Clocking and resets
-------------------

``clk`` drives the core of both levels and ``ring_clk`` the ring nodes.
Each level has one ``reset_sync`` for each clock and reset pair. Crossings
are the configuration set and status snapshot (held data qualified by a
synchronised request or acknowledge), the core-in-reset flag (synchroniser)
and the two resets.

In test mode a ``reset_sync`` passes its reset pin to its output. That
choice is one kit cell (``AO22x1``, instance ``u_test_mux``), which
synthesis keeps as placed. With ``test_mode`` held at 0 the pin then reaches
only the synchroniser's own two flops, in the netlist as in the RTL. Left to
synthesis, the choice can be built with a redundant term that carries the pin
past the held select to every register of the domain.

Memory test backgrounds
-----------------------

The memory test backgrounds came with release 1.1, as a change of
``rtl/common/mbist.sv`` alone, and the controller's ports stay as they are.
Release 1.0 has none.

With all-zero and all-one words, March C- misses a coupling between two cells
of one word where the value forced on the victim is the one that the word
write gives it anyway. The controller of release 1.1 therefore runs the whole
of March C- once for each data background, as Advances in Electronic Testing:
Challenges and Methodologies describes in section 8.4.3. A pass writes its
background where release 1.0 writes zeros and the inverse where it writes
ones, and compares each read with the one or the other.

Every March C- write inverts the whole word, and the next element reads the
word back before it is written again. A pass with background B therefore
writes each pair of bits (a, v) as (B[a], B[v]) and as its inverse, and the
aggressor a makes both transitions. When a rises, the victim is written 1
where B[a] equals B[v] and 0 where they differ. The couplings within a word
are found as follows:

* An idempotent coupling that forces the victim to the aggressor's new value
  needs a background in which a and v differ, and one that forces the other
  value needs a background in which they are equal.
* A state coupling that forces the victim to f while the aggressor holds s
  needs the pair written as (s, not f). A background in which a and v are
  equal writes 00 and 11, and one in which they differ writes 01 and 10.
* An inversion coupling leaves the victim opposite to the value written, so
  every background finds it.

Every pair of bit positions must thus see 00, 01, 10 and 11 over the
backgrounds and their inverses, which holds when one background sets the two
bits equal and another sets them different. The solid background sets every
pair equal. Stripe k, for k from 1 to log2(W), sets bit i to bit k - 1 of i,
so it alternates in runs of 1, 2, 4 and so on up to W/2 bits. Two positions
differ in some bit of their index, so some stripe sets them different. The
stripes alone are not enough, because positions i and W - 1 - i have
complementary indices and every stripe sets them different. No other set of
log2(W) backgrounds is enough either. The values of one position over the
backgrounds form a code of log2(W) bits, the W positions need W different
codes, and these then include complementary pairs, which are never equal. A
256x64 line bank therefore needs 7 backgrounds and a 256x128 FEC buffer 8,
run in this order:

====  ===============  ===============================  ==========
pass  background       bit i of the word                macros
====  ===============  ===============================  ==========
1     runs of 1 bit    bit 0 of i (hex ``aaaa`` a 16)   both
2     runs of 2 bits   bit 1 of i (``cccc``)            both
3     runs of 4 bits   bit 2 of i (``f0f0``)            both
4     runs of 8 bits   bit 3 of i (``ff00``)            both
5     runs of 16 bits  bit 4 of i                       both
6     runs of 32 bits  bit 5 of i                       both
7     runs of 64 bits  bit 6 of i                       FEC buffer
last  solid            0                                both
====  ===============  ===============================  ==========

The solid pass is release 1.0's test, so every fault that release 1.0 finds
is still found, and since it runs last the macros hold zeros afterwards. The
claim holds where the coupling prevails over the value written into the
victim, as in the SRAM model of the testbench. A coupling that the victim's
own write overrides cannot be seen by a test that writes whole words, and
linked faults are not covered.

A pass is 2,560 access cycles: 256 writes, four elements of 256 read and
write pairs, and 256 reads. The passes run back to back, because the first
element of a pass only writes while the last reads of the pass before are
compared. One cycle takes the rising run bit and four cycles after the last
pass compare the last reads, so ``done`` is set 2,560 x B + 5 cycles after
the core's run bit rises, for B backgrounds. Simulation of the controller on
the SRAM models gives exactly these counts.

===================  ===========  ======  ========
macros               backgrounds  cycles  at 1 GHz
===================  ===========  ======  ========
256x64 line banks    7            17,925  17.9 us
256x128 FEC buffers  8            20,485  20.5 us
release 1.0, both    1            2,565   2.6 us
===================  ===========  ======  ========

Every background is one 16-bit pattern in each compare slice, inverted in
whole slices. The stripes in runs of up to 8 bits are patterns, the wider
ones invert slices, and slice 0 is never inverted. The controller keeps the
pattern in ``background`` and the inverted slices in ``background_slice``,
and writes their XOR with the data bit, so the write data comes from
registers. Both registers step in the cycle that issues the last read of a
pass, when each stripe takes bit i from bit i / 2 of the one before. The
pattern moves by that rule, and the slice bits follow it with one addition:
after runs of 8 bits (``ff00``) the odd slices are inverted. The same step
turns the widest stripe into the solid background, so no pass count is
kept. Bit W - 1 of the word is 1 in every stripe and 0 in the solid
background, and it marks the last pass.

The compare takes the background of each read from the write data register
in the cycle after the read, because the background registers have already
stepped when the last read of a pass is compared. That word is the read's
background, inverted where ``read_expect`` is set. One set of registers for
the four macros keeps it: ``compare_background`` holds the pattern of slice
0 with ``read_expect`` taken back out, and ``compare_slice`` the inverted
slices. ``read_expect`` and ``compare_expect`` stay the 1-bit registers of
release 1.0 and say whether a read expects the inverse of its background.
The expected word of a slice is ``compare_background``, inverted where
``compare_slice`` and ``compare_expect`` differ. It is formed from registers
alone and feeds the compare of the same bits in the four macros, so the
first compare step keeps its depth after the macro, one XOR and a 16-bit OR
for each slice. ``BIST_STATUS`` keeps its fields (see the interface
document).

Every register of release 1.0 keeps its name, its width and its meaning, so
you can bring the change into the routed release 1.0 layouts as a functional
ECO. Four registers are added, and five registers of release 1.0 get a new
next-state function:

======================  ====  =====  =============================================================
register                W=64  W=128  change
======================  ====  =====  =============================================================
``background``          16    16     added
``background_slice``    3     7      added
``compare_background``  16    16     added
``compare_slice``       3     7      added
``active``              1     1      stays set until the solid pass ends
``element``             3     3      goes back to the first element after every pass but the last
``draining``            1     1      set only at the end of the solid pass
``bist_wdata``          64    128    background, inverted by the data bit
``chunk_fail``          16    32     compared with the expected word of its slice
======================  ====  =====  =============================================================

The compare now takes one XOR for each bit of each macro, 256 in a partition
and 512 at the top. Synthesis of the controller alone at SS gives the
following figures, with the slack as synthesis estimates it with wires. In
the partition the added area, with the growth from synthesis to routing,
raises the routed utilization from 52.3% to about 52.9%, against the limit
of 53%. That figure is an estimate until the partition is routed with the
change.

=====  =======  =====  =====  ========  =============
width  release  cells  flops  area um2  slack at 1 ns
=====  =======  =====  =====  ========  =============
64     1.0      493    121    66.9      350 ps
64     1.1      910    159    131.7     369 ps
128    1.0      819    201    111.3     394 ps
128    1.1      1,569  247    228.5     321 ps
=====  =======  =====  =====  ========  =============

Floorplan and sizes
-------------------

The partition was first sized at 0.15 um2 a cell with scan and 8 to 24% of
growth from synthesis to routing, which gave about 14,000 um2 of core at 53%.
The routed partition of the first full pass held 7,436 um2 of cells, taps
and macros, 53.4% of a 165.24 x 84.24 um core. The outline was then widened
by 4.32 um, and it is fixed at RTL freeze at 170.64 x 85.32 um with a core
of 169.56 x 84.24 um (14,284 um2), which the routed partition fills to
about 52%.

==========================  ==============================================
dimension                   derivation
==========================  ==============================================
partition 170.64 x 85.32    core of 169.56 x 84.24 um inside a 0.54 um
um                          margin, on whole sites and rows
die width 348.84 um         two partitions, a 3.24 um middle channel and
                            2.16 um channels at both edges
die height 280.8 um         two partitions of 85.32 um, the 90.72 um spine
                            (84 um FEC buffer and its halos) and two 9.72 um
                            strips for the neighbour bus registers
spine columns               from the west: a 32 um front end column before
                            each FEC buffer, a 20 um corrector column after
                            the second and a 40 um crossbar column after the
                            third, under the east partitions' input pins
neighbour bus corridor      30 um from x = 289.0 um, above the east halves
                            of ``u_chan1`` and ``u_chan3``: 304 bits need
                            19.5 um of fully used M7. Each bit's three
                            registers stand at the x of its pins, 1.5 um
                            inside the corridor's edges
line banks                  16.72 x 42 um each, in pairs mirrored about a
                            9.63 um pin channel under the partition's north
                            edge, with a soft placement blockage in each
                            channel
bumps                       50 um pitch, 42 pads of 16 um, VDD and VSS in a
                            checkerboard over the whole block
==========================  ==============================================

Routing over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition routes its signals on M2 to M5 and keeps every layer above M5
free, since its LEF obstructs M1 to M5 only. The top therefore routes over
the partitions on M6 and M7, the layers that the specification gives the
top's signals. Two kinds of top nets do so. The neighbour bus crosses
``u_chan1`` and ``u_chan3`` on M7 inside its corridor. The spine's own nets
run out of east-west tracks in the spine and detour over the partitions on
M6 and M7, most of them over ``u_chan0`` and ``u_chan1``. The final stage
counts these nets and their length by partition and layer
(``final_over_partitions.txt``), and each release's run record gives the
figures.

Each level is extracted alone, so the coupling between a partition's M5
and the top's M6 above it is in neither level's parasitics, and the flat
timing does not see it. M5 runs north to south and M6 east to west, so a
top wire meets the partition's wires only where it crosses them. The flat
timing bounds the effect in two more runs of the functional mode
(crosstalk delay, as the reference on timing, signal integrity, power
integrity and variation treats it in section 5). The bound is the largest
capacitance that the platform's extraction rules give an M6 or M7 wire over
a whole M5 plane, 0.073 and 0.047 fF/um, as if all of it coupled to the
partition's wires. For setup at SS each top net over a partition takes
twice that over the length that it runs there, on top of its extracted
capacitance, for wires below that switch the other way. For hold at FF the
same nets lose it once, for wires below that switch with them. Both runs
must meet timing, so the slack that they leave is the margin that covers
the coupling.

Power grid
----------

The static drop budget is 3% at 1.25 times the workload's power, which is
2.4% at the workload's power. The partition keeps 0.5% from its M5 pins to
its cells and the top 1.9% from the bumps to the partition pins and its own
cells. The split was set once more from the routed partition's 0.42% with
the sum held at 2.4%.

Currents
~~~~~~~~

The grid is sized for the current of each region at 1.25 times the
workload's power at 0.63 V. ``scripts/grid_currents.py`` sums the workload
power of each instance from the sign-off power reports of both levels,
with every SRAM at 3 mW, by region of the routed layout. The table gives
the run-5 layouts, on which the grid below was derived.

==========================  =======  ========  ==============
region                      cells    mW        mA at 1.25x
==========================  =======  ========  ==============
spine logic                 59,722   30.36     60.24
FEC buffers (4 SRAMs)       4        12.00     23.81
spine bus register fence    2,139    4.32      8.57
north strip, bus corridor   1,401    2.68      5.31
north strip, elsewhere      3,328    3.89      7.72
south strip, bus corridor   566      1.45      2.88
south strip, elsewhere      1,961    1.98      3.93
one partition's logic       31,459   9.15      18.16
one partition's line banks  4        12.00     23.81
whole cluster                        141.29    280.33
==========================  =======  ========  ==============

Both sign-off power figures hold the SRAMs, each at its Liberty figure at
the run's own clock and activity plus the limits' 0.2 mW: 3.04 mW in the
partition and 3.11 mW at the top. The levels therefore add to 4 x 21.30 +
57.13 = 142.3 mW, and the table, with every SRAM at exactly 3 mW, to 141.3
mW. The flat analysis takes the table's figures.

The bus registers are the densest load of the top: the north strip's
corridor draws 5.3 mA on 30 x 7 um of rows, about 25 mA per 1,000 um2,
against 2.3 mA per 1,000 um2 in the spine.

Resistances
~~~~~~~~~~~

Sheet resistances are the platform's wire values times the layer's minimum
width, since the technology LEF gives none. M8 and M9 take the extraction
rules' values. A via's resistance is the platform's value for one cut over
the cut count.

=====  ==========  ==========  ================================================
layer  ohm/sq      cut (ohm)   straps of the top
=====  ==========  ==========  ================================================
M1     1.27        17.2 (V1)   rails, with M2 above them
M2     0.83        17.2 (V2)   rails
M5     0.46        11.8 (V5)   0.216 um on a 5.4 um pitch
M6     0.38        8.2 (V6)    0.288 um on a 5.4 um pitch, one more pair along
                               the north strip's outer rows
M7     0.40        8.2 (V7)    0.544 um on a 10.8 um pitch, 0.16 um in the
                               corridor over the spine and the strips
M8     0.34        6.3 (V8)    2 um, VSS and VDD alternating every 3.125 um
M9     0.36                    2 um, VSS and VDD alternating every 3.125 um
=====  ==========  ==========  ================================================

Grid
~~~~

M8 and M9 carry no signals. Each takes straps of 2 um, the widest the
technology allows (MAXWIDTH 2.0), alternating VSS and VDD every 3.125 um
over the whole core, so that each rail has 32% of each layer and every
16 um pad covers at least two straps of its own rail. Each rail's 21 bumps
feed 13.4 mA at 1.25 times the power. A bump's current spreads through the
two layers, about 1.1 ohm/sq for one rail with both together, from the pad's
8 um half width to the 35 um half diagonal of its share of the checkerboard,
which gives I R / (2 pi) ln(35/8), about 3.5 mV or 0.55%. The routed top
measures 0.8% from the pads to M8 at its worst node. The 1.6 um straps on a
12.5 um pitch of the first pass held each rail to 13% of a layer and
2.8 ohm/sq, 1.4% by the same estimate, and measured 2.5%.

The M8 offset places straps of both rails over the rows of each strip. M6
and M7 keep the stock pitches. The M6 offset puts a pair of both rails over
each strip's rows and keeps every pair 0.5 um off the partitions' pin
edges, and one more pair runs along the north strip's outer rows, where the
bus pins' buffers stand 3 um from the regular pair. The M5 straps are
0.216 um, the next width the technology allows above 0.12 um, which halves
the drop from M6 to the rails.

M7 straps stand everywhere except in the neighbour bus corridor over the
partitions. Over the spine the corridor holds five pairs of 0.16 um straps
6.5 um apart. Over the strips the same straps are cut to stubs where each
joins an M8 strap of its rail to the nearest M6 strap, since there the
corridor's M7 takes the bus wires leaving their registers. Without them the
bus registers in the strips were fed only sideways along M6 over 15 um,
which gave the largest drop of run 5: on run 6's placement the flat drop
read 3.5% and 4.8% without any M7 in the corridor over the strips, and
3.2% and 3.9% with stubs at its two edges alone.

The drop of the routed top, run 6, by segment at the worst node of the
flat analysis at 1.25 times the power:

=========================  ======  ======
segment                    VDD     VSS
=========================  ======  ======
pads and M9                0.80%   0.83%
M9 to M8                   0.00%   0.00%
M8 to M7                   0.18%   0.07%
M7 to M6                   0.45%   0.45%
M6 to M5                   0.55%   0.81%
M5 to M4, M3 and M2 rails  0.57%   0.35%
whole                      2.55%   2.52%
=========================  ======  ======

The core clock's insertion delay into the partition is 214 ps at SS and
127 ps at FF on its routed layout of run 5. The top's tree feeds each partition
clock pin through its own line of repeaters, chosen so that the partition's
registers arrive with the top's, within the 100 ps of skew across the
hierarchy.
