Run 5: second full pass on the frozen RTL
=========================================

Both levels were rebuilt from the RTL of the freeze (commit ``5e33582``)
with the partition widened to its frozen outline, then signed off. The
partition was rebuilt several times in this run, since its flow takes
about three minutes to GDS; the figures below are from the last build,
laid out at commit ``c4041a3`` and signed off with the testbench of commit
``657d4b9``.

RTL changes before the freeze
-----------------------------

Run 2's top missed setup in its own clock group by 42.6 ps from
``u_mbist.bist_sel``, one register that drove the port multiplexers of all
four FEC buffers across the spine. The BIST controller now keeps one select
register for each macro. The corrector's syndrome capture missed by
35.6 ps: the front end chose its request slot combinationally from the
queue state and the slot then selected 128 syndrome bits that crossed the
spine. The slot is now chosen from the next queue state and registered,
which changes no cycle of the interface. All ten bench runs passed on the
new RTL.

Partition
---------

The outline grew by 4.32 um in width (core 169.56 x 84.24 um). Global
routing then overflowed at the south end of the channels between facing
line banks::

    [WARNING GRT-1285] 565 nets must cross the edge of the area from
    (62.1, 43.3) to (73.0, 85.3) um, but at these settings the router
    counts 374 tracks across it

The placer had put 531 and 743 cells into the two channels, whose wires can
leave them only at that end. Each channel now has a soft placement
blockage. The SRAM clock pins at the far end of the emptied channels were
then 50 um from the nearest tree net, and hanging them on it made them
arrive 60 to 85 ps after the registers' mean. A first try also offered a
branch behind a packet slot's clock gate to a bank, which would have gated
the bank's clock. The SRAM clock pins are now fed like the partition pins
of the top: a line of repeaters from a free-running tree net, chosen by
timing, up the channel, arriving within 10 ps of the mean.

The tree aims at 70 ps of sink slew at SS so that the 60 ps limit holds at
TT, and each scan input gets a port buffer after stitching; run 3's clocks
and electrical misses are gone.

Run 3's LVS mismatch and its DRC deck that ran for hours had one cause: the
GDS merge read the DEF at 1 nm and the cells' GDS at 0.25 nm into one
layout, so every placement shrank to a quarter while the cells kept their
size. With the DEF read at the GDS's unit, drc passes in 12 minutes and lvs
passes.

Top
---

Three global-routing overflows were found and fixed in turn.

=================================  ===========================================  ============================================
where                              cause                                        fix
=================================  ===========================================  ============================================
fourth front end's column          the crossbar's wires to the east             a 40 um crossbar column after the third
(3,110 nets over 2,884 tracks)     partitions' input pins crossed that          FEC buffer, under those pins, and 32 um
                                   column and the FEC buffer behind it          front end columns
north and south strips             neighbour bus pins on M7 took the            bus pins on every other M5 track, strip
(up to 235%)                       corridor's M7 inside the strips; strip       fences as wide as the corridor
                                   fences wider than the corridor made the
                                   wires jog inside the strips
spine and strips, hold repair      scan_en and test_mode were timed from the    timed from the mean clock arrival, as
(-267 ps hold, 16 ns TNS)          ideal clock edge, 450 ps ahead of the tree   every other port
=================================  ===========================================  ============================================

After the tree, 1,073 port registers still missed hold: their budgets count
from the mean clock arrival and the registers at the die's edges are
clocked later. The register fences kept the hold buffers out, so the fences
are released after the tree with their registers locked in place. The SDC
picks the register nearest the mean as the budgets' reference when it is
read, and read before the global routes it picked one 35 ps off the mean;
the global-route and final stages now read it on estimated or extracted
wires. Releasing the fences let setup repair put bus buffers beside the
corridor, and run 5's first routed top had 2,526 bus wire pieces outside
it; every buffer on a bus hop is now moved into the corridor before
legalizing.

Results
-------

=================================  =====================  ============================
figure                             frl_chan               frl_cluster
=================================  =====================  ============================
cells placed                       31,459                 69,117 (partitions as macros)
cell area                          4,640 um2              10,355 um2
utilization                        52.6%                  76% of the spine and strips
setup at SS, sign-off              +32.8 ps               +10.1 ps
hold at FF, sign-off               +10.4 ps               +8.8 ps
shift mode setup, hold             +369 ps, +10.4 ps      +219 ps, +8.8 ps
clock slew at TT                   23.3 ps                40.0 ps
insertion delay, SS and FF         214 ps, 127 ps         443 ps, 265 ps mean
SLVT share                         1.2%                   3.8%
power at TT, workload              21.3 mW                57.1 mW
router DRC                         0                      0
sign-off verdict                   PASS, 28 checks        FAIL, 21 passed
=================================  =====================  ============================

Flat timing of both levels with each partition's parasitics (``scripts/
flat_timing.py``) meets setup and hold in both modes: +35.2 ps setup at SS
and +2.8 ps hold at FF in the functional mode, +61.1 ps and +4.8 ps in the
shift mode. The core clock's arrivals span 82.4 ps at SS over the
registers and SRAMs of both levels (376.6 to 459.1 ps), within 100 ps. The
scan shift simulation passes every chain (4 chains and 5,968 flops in the
partition, 8 chains and 35,471 flops at the top), and the four-state reset
check finds every control output known.

The top's sign-off misses fall into these classes.

=============  ==========================================================  ===========================================
check          what it found                                               cause and state
=============  ==========================================================  ===========================================
crossings      ``ring_rst_n`` reaches 76 ring-domain registers             Synthesis merged the reset synchroniser's
                                                                           test bypass with the registers' reset logic
                                                                           (OA222), so ``test_mode`` held at 0 no
                                                                           longer blocks the pin in the netlist. A
                                                                           trial that kept the synchroniser's own
                                                                           hierarchy in synthesis found 854 such
                                                                           crossings from both resets, so the merge
                                                                           is not the whole cause. Open.
electrical     6 pins over 320 ps of slew (worst 380 ps)                   The top's flow has no ``repair_design``
                                                                           after the tree; with a 20% slew margin it
                                                                           buffered 12,467 nets. Open: an ECO.
drc            2 markers of V0.M1.AUX.3 in the spine                       Open.
equiv, rtl     16 partition scan inputs differ from the synthesized        Scan stitching rewires them; the scan hold
               netlist; 85 corrector registers undecided                   in ``[[inserted]]`` now answers both.
ir             feed points off the M9 straps; once on them, 3.80% on VDD   The generated sources assumed the first
               and 5.98% on VSS against the top's 1.8%                     strap was VDD; pdngen puts VSS first.
                                                                           Fixed in the generator. The drop itself is
                                                                           open, worst in the north strip's bus
                                                                           registers.
levels         the partition's GDS copy was not the one its run judged     A snapshot artifact; ``make signoff``
                                                                           judges both levels on one build.
record         no top row in ``runs/signoff.csv``                          Open until the top passes.
=============  ==========================================================  ===========================================

The flat static drop (``scripts/flat_ir.py``, with both levels' power from
their sign-off workload runs and every SRAM at 3 mW, 141.3 mW before the
1.25 factor) is 6.93% on VDD and 10.94% on VSS against 3%. The maps put the
worst drop at the neighbour bus registers in the strips and at the bus
register fence in the spine, all inside the corridor's x range, where no M7
strap runs over the whole die height: the bus registers switch every cycle
in the workload. A trial that kept M7 out of the corridor only over the
partitions gave -133.7 ps of setup at global routing on the bus entry
registers, whose input wires lost their tracks in the strips, and was not
taken. The partitions' own share stays under 0.5%.

Not checked in this run: the flat drop after a grid change, and an ECO of
the six slew pins. The bus corridor check still finds 2,526 wire pieces
outside the corridor; a trial that kept repairs off the bus hops left 2,849,
since the strays come from buffers that placement puts beside the fences.
