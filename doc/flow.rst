Layout flow
===========

Both levels go from the synthesized netlist to GDS through the same make
stages, the partition first. Each stage is one Tcl script in ``flow/`` that
the router runs, with the level's settings from ``flow/LEVEL.cfg.tcl``. It
reads the database of the stage before it and leaves its own database
(``STAGE.odb``), a DEF of it (``STAGE.def``), a log and its reports in
``build/LEVEL/``. A stage runs again only when the content of its inputs
changes, so you restart the flow at the stage whose script or settings you
edit. ``tools/README.rst`` says which tool runs each step.

Stages
------

=========  ======================  ===========================================
stage      script                  work
=========  ======================  ===========================================
synth      ``tools/synth.tcl``     synthesis at the slow corner
floorplan  ``flow/floorplan.tcl``  outline, macros, pins, taps, scan flop swap
pdn        ``flow/pdn.tcl``        power grid
place      ``flow/place.tcl``      global and detailed placement, repair
scan       ``flow/scan.tcl``       scan chains stitched by location
cts        ``flow/cts.tcl``        clock trees, repair of setup and hold
groute     ``flow/groute.tcl``     global routing, repair, antenna check
route      ``flow/route.tcl``      fillers and detailed routing
final      ``flow/final.tcl``      checks, netlist, DEF, SPEF, timing, GDS
abstract   ``flow/abstract.tcl``   partition LEF and Liberty, one corner each
=========  ======================  ===========================================

From ``cts`` on, the stages time the slow corner (SS, setup) and the fast
corner (FF, hold) together. The kit has one set of wire values, so both
corners take the same.

You run one stage of a level with ``make STAGE_LEVEL``, for example
``make cts_frl_chan``. ``make signoff_layout`` builds both levels from a
clean checkout to GDS, in this order: the partition to ``final``, its views,
then the top from synthesis against those views. The top's synthesis reads
the partition's slow Liberty, so a new partition layout runs the whole top
again.

Scan chains
-----------

The floorplan swaps every flop that has a scan twin for it, with its scan
enable on ``scan_en``. After the first placement the scan stage orders the
flops of each clock domain along chains, by place, and wires them. A flop
whose data comes straight from a flop of another domain is the first stage
of a synchroniser and goes back to a plain flop, outside every chain. The
reset synchronisers' flops have an asynchronous set and no scan twin, so
they stay out too. ``repair_design`` then gives ``scan_en`` and the long
chain wires their buffers.

The partition has four chains, one for each ``scan_in`` pin, set by
``scan_chain_clocks`` in its settings: three on ``clk`` and one on
``ring_clk``. The top has eight, set by ``scan_chain_plan``. Each of its
chains starts with top flops of one clock and then passes the partition
chains of that clock that the plan names, through the partitions' scan pins.
The top's own flops fill the chains so that every chain of a clock ends up
about as long as the others.

======  ============  ==========================================================
port    clock         chain
======  ============  ==========================================================
0 to 3  ``clk``       a few top flops, then partition 0 to 3's three core chains
4, 5    ``clk``       top flops only, west and east halves of the die
6       ``ring_clk``  top ring flops, then the ring chains of partitions 0 and 1
7       ``ring_clk``  top ring flops, then the ring chains of partitions 2 and 3
======  ============  ==========================================================

ASAP7's scan flop has only an inverted output, so every flop passes on the
complement of what it holds. The scan stage writes the order of each level's
chains to ``build/LEVEL/scan_chains.tsv``, which a shift simulation reads.
Its lines are tab-separated, and lines that start with ``#`` are comments.

===========  =================================================================
line         fields
===========  =================================================================
``chain``    index, scan input port, scan output port, clock, length in flops,
             parity of the scan output
``segment``  chain, partition instance (``-`` for the level's own flops),
             length, and for a partition its scan input and output pins
``flop``     chain, position from the scan input, partition instance or
             ``-``, flop instance as in the netlist, parity
===========  =================================================================

A flop at position ``p`` holds, after a shift, the bit that entered the
chain ``p`` shifts earlier, inverted when its parity is 1. The scan output
shows the last flop's bit, inverted when the chain's output parity is 1.

Clock trees
-----------

Clock wires are priced as M5 for the tree, and routed on M4 and M5 in the
partition and on M4 to M7 in the top. The tree aims at 70 ps of slew at
the register clock pins at the slow corner, which keeps them within the
60 ps limit at the typical one. The SRAM clock pins are taken off the clock
before the tree is built and fed afterwards like the partition pins below:
a line of repeaters from a free-running tree net, chosen by timing for an
arrival at the registers' mean. In the partition the line enters the bank
channel at its south end and runs up it, 2 um off the bank's pin edge, to
the clock pin at the channel's far end.

The partition's insertion delay is the mean arrival of ``clk`` at its
registers, measured on the routed layout by the final stage and written to
``build/frl_chan/final_clock_clk.txt`` with the earliest and latest
arrivals. The tree builder does not balance the top's registers against a
partition's own delay, so the top builds its tree without the partitions.
Each partition's ``clk`` pin then gets a buffer of its own, fed from the
tree net at which the pin's arrival, plus the insertion delay, comes nearest
the top registers' mean at the slow corner. A feed is a straight line of
repeaters from a tree net or from the clock port to the pin, about 60 um
apart. The six best candidates by a rough estimate are each built and timed
at the pin, and the best is kept; when none comes within 15 ps, six more are
tried with the stage delay that the first six measured. Where even the feed
from the port comes
more than 15 ps late, buffers between the port and the tree's root make the
top's registers later by that much, and the feeds are chosen again.

Skew in the core domain across the hierarchy is the spread of all register
arrivals at one corner, partitions included. The top's clock tree and final
stages write it to ``build/frl_cluster/STAGE_hierarchy_skew.txt``, from each
partition pin's arrival and the earliest and latest arrivals measured inside
the partition.

After the tree the constraints are read again with the tree marked as
built, so that the port budgets count from the mean register arrival. The
SDC picks the register nearest that mean as the budgets' reference when it
is read, so the global-route and final stages read it only once the wires
are estimated or extracted. The top's register fences are then released,
their registers locked where placement put them, because the port registers
at the die's edges are clocked later than the mean and need hold buffers
that the fences would keep out. Setup is then repaired, with a margin, and
hold with a larger one, because the SRAM inputs lose hold slack from global
to detailed routing.

Routing and final views
-----------------------

Global routing stops the flow when it overflows. It is repaired once more
on its own wires and routed again. The partition's repair includes
``repair_design``; the top's leaves it out, since there it buffered some
28,000 nets against crosstalk. The neighbour bus's pins sit on every other
M5 track across the corridor, so that the corridor's M7 is left to the hops
over the partition rows. Before the chains are stitched, the scan stage
places each bit's entry, spine and exit registers at the x of its pins,
1.5 um inside the corridor's edges, in as many rows from the foot of their
fence as keep a row's registers apart, and each hop's far inverter in the
rows above, at the x of the register that it feeds; placement alone had
packed the spine registers against the corridor's east edge, and their
hops ran down beside it (run 8). Each hop is one wire: the scan stage takes every
repair buffer off the hops, sizes the entry and spine registers to SDFHx4,
whose output may load 184 fF, and puts the inverter at each hop's far end
into the fence of the register that it feeds. The hop wires are kept from
repair, except that hold repair may pad the branch to the next register's
scan input, and the global and detailed routers hold each hop to 5 um over
the span of its pins, through the router hook ``limit_net_length``
(``tools/pnr_hooks.tcl``). The
spine's own nets also cross the
partitions on M6 and M7 where the FEC buffers close the spine's lower
layers, so M6 and M7 over the partitions are left open to them, with a
routing cut of 0.1 in place of 0.25. Detailed routing starts on M2, the
lowest signal layer: M1 wires across cell pins broke V0.M1.AUX.3 (run 7).
The kit's LEF has no antenna rules,
and the stage checks that. Fillers and decap cells go in before detailed
routing, so that the router sees them. At both levels an eco stage
(``flow/eco.tcl``) then repairs the last misses on the extracted wires, in
up to three rounds: slew and load on the nets of the limit report alone,
setup, and hold with a margin just under 0 (1 ps in later rounds). A delay
cell goes in front of each pin whose hold miss the repair leaves. An input
port whose net reaches anything but a buffer or an inverter gets a buffer
at its pin ahead of hold repair, and such a port calls for a round even
where timing is met, since setup repair at placement can
remove a port buffer that it finds needless (``rx_l1_valid`` in run 13a).
Each round that routes clean is saved, and a later round that does not route
clean leaves the last clean one. The flow's constraints keep 10 ps more
hold at the FEC buffers' inputs than sign-off's: in run 7f sign-off read
0.3 ps of hold into one of them where the flow read no end under 2.9 ps. The final stage checks placement and
routing, writes ``final.odb``, ``final.def``, ``final.v`` and ``final.sdc``,
extracts ``final.spef``, and reports timing at both corners. In the top it
also counts the wires of the neighbour bus over the partitions that leave
the corridor, into ``final_corridor.txt``, and ``make check_corridor`` fails
on any. It counts the top's wires over each partition by layer into
``final_over_partitions.txt``, and lists each net's length there in
``final_over_partition_nets.txt`` for the flat timing's coupling bound. ``make check_scan`` holds each final netlist to its chain file:
every chain link, the scan ports and the partition pins that it passes, and
every scan flop in exactly one chain. ``scripts/gds_merge.py`` merges the
DEF with the cells' layouts into ``final.gds``, with the platform's layer
map and every cell kept as an instance. It reads the DEF at the cells' GDS
unit of 0.25 nm and stops when the layout's width misses the die. The kit
has no layout for its SRAMs, which stay empty cells.

The partition's LEF and its Liberty views for the slow, typical and fast
corners are written from its final layout, each in a session with only that
corner loaded and with ``SDC_NO_DRIVERS`` set, because the timing model
would otherwise count the driving cell's delay into every arc.

Memory test change
------------------

Release 1.1's memory test backgrounds were made as an ECO on release 1.0's
routed layouts, by a layout stage that brought the changed registers' cones
into each level's final database and placed and routed only the new cells.
That flow, its patches and its sign-off configurations are in commit
``9bb22db``, which rebuilds release 1.1 (``runs/r09_eco.rst`` records how it
placed and routed the change). The sources now hold the change themselves,
so the stages above build it from the RTL, and the background registers go
into the scan chains like every other flop.

