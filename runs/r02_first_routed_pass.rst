Run 2: first routed pass of both levels
=======================================

Both levels were taken from placement through scan stitching, clock trees,
global and detailed routing to GDS, with ``STAGE_DEPTH`` at 30. The
partition was built first and its views written from its routed layout,
one corner a session; the top was then synthesized and laid out against
those views.

Results
-------

=====================  ===========================  =================================
figure                 frl_chan                     frl_cluster
=====================  ===========================  =================================
cells                  30,962                       72,378 (partitions as macros)
cell area              4,569 um2                    10,390 um2
utilization            53.4% (cells, taps, macros)  77% of the spine and strips
setup at SS            +32.2 ps, TNS 0              -231.8 ps, TNS -1,974 ps
setup at SS, own clk   +32.2 ps                     -42.6 ps
hold at FF             +17.0 ps                     +8.5 ps
global route           no overflow                  no overflow, 4,163 edges over the
                                                    derated capacity
DRC after routing      0                            0
SLVT share             0.3%                         6.2%
insertion delay        228 ps at SS, 133 ps at FF   436 ps mean at SS
core clock skew        55 ps in the partition       80 ps at SS, 49 ps at FF across
                                                    both levels
=====================  ===========================  =================================

Causes
------

The top's worst paths were its static inputs. ``scan_en``, ``test_mode``
and ``rst_n`` are bounded by a 1 ns maximum delay that ignores clock
latency, but their input delays were counted from the mean register
arrival, so the tree's 440 ps was charged against the bound: ``scan_en`` to
``u_chan1/scan_en`` missed by 232 ps for that alone. These inputs are now
taken from the ideal clock edge (commit "Take the resets and static test
controls from the ideal clock edge"); the top has not been rerun since.

The top's own core-clock misses are 38 endpoints. ``u_mbist.bist_sel``
drives the BIST multiplexers of all four FEC buffers across the spine
through 12 buffers (-42.6 ps); the corrector's syndrome capture (-35.6 ps)
and root search (-12.3 ps) follow. The select is a single register in the
RTL, and a copy for each buffer is the fix that the next pass needs.

The tree builder did not balance the top's registers against the
partitions' own insertion delay (250 ps of skew), so the top's tree is
built without the partitions and each partition clock pin gets its own
line of repeaters, chosen by timing six candidates; three buffers at the
root then delay the top's registers by 67 ps so that the east partitions
can be fed in time.

The neighbour bus leaves its corridor: 3,616 wire pieces over the
partitions lie outside the 30 um corridor on M7. Narrowing the bus
registers' regions to 30 um left -45 ps of hold on the 304 entry registers
for lack of room for hold buffers; closing M7 over the partitions
overflowed global routing, since the spine's nets need M6 and M7 where the
FEC buffers block the lower layers. The strips need more room or the bus
needs routing guides.

The partition is at 53.4% against 53%. Most of its hold buffers sit on the
direct flop-to-flop scan links.

Not checked in this run: sign-off of the top, and flat timing across the
hierarchy.
