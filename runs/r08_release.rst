Run 8: the bus corridor at its cause and release 1.0
====================================================

Release run 7s signed off both levels, but 655 wire pieces of 132 neighbour
bus hops lay over the partitions outside the 30 um corridor. Runs 8a and 8b
are trials on a rebuild of 7s, each from the scan stage, and run 8r is the
release run of release 1.0.

The corridor at its cause (runs 8a and 8b)
------------------------------------------

The 7s layout put the hops where their registers stood. Placement had packed
230 of the 304 spine registers into the last 6 um of their fence, against
the corridor's east edge, and had put the entry registers up to 28 um away
from their bit's pins. The hops from the spine to the exit registers then
filled the corridor's east third over ``u_chan3``: at y = 50 um the x bins of
2 um from 306 to 318 um held 20 to 29 hop wires on their 31 M7 tracks, while
those from 288 to 302 um held 5 to 11. The rest ran down just beside the
east edge, 43 hops within 5 um of it, and 52 in all beside the corridor.
The spine's own nets took only 11 of the corridor's M7 tracks at y = 100
um, where 220 hops and five supply pairs ran, so the cause was where the
registers stood rather than the spine's nets or its supply.

The scan stage now places each bit's entry, spine and exit registers at
the x of its pins, spread across the corridor 1.5 um inside its edges, in
as many rows from the foot of their fence as keep a row's registers apart
(20 rows for the SDFHx4 entry and spine registers, 16 for the exit
registers), and each hop's far inverter in the four rows above, at the x of
the register that it feeds. The scan chains are stitched on these places.

Each trial was judged at global route by the bus guides that lie at least
2 um deep over a partition with their middle outside the corridor, then
routed:

=====  ===========================  ===============  ===========  ==========  =========  ========  ========
run    change                       guides outside   routed       setup (ps)  hold (ps)  router    buffers
                                    (nets)           strays                              faults
=====  ===========================  ===============  ===========  ==========  =========  ========  ========
7s     release run 7s, rebuilt      175 (132)        655 on 132   +41.4       +3.2       0         14,913
8a     bus registers in bit order,  9 (8)            2 on 1       +13.7       +1.7       0         n/a
       1.0 um inside the edges
8b     the same, 1.5 um inside      10 (7)           0            +69.0       +4.2       0         10,941
=====  ===========================  ===============  ===========  ==========  =========  ========  ========

Setup and hold are the flow's own timing of the routed top at SS and FF.
In 8a the last stray was one hop's 1.2 um piece at ``u_chan1``'s south
edge, just east of the corridor, on a hop of bit 299 near the east edge;
8b keeps the bits 1.5 um inside the edges and has none. 8a's setup figure belongs to a corrector
path (``u_fec_corr.u_search.root_value``) whose clock arrived 69 ps early
after the tree was rebuilt, not to the bus. The top holds 3,972 fewer
buffers than in 7s.

Side effects, on the release build (run 8r) against 7s:

=========================================  ===============  ===============
figure                                     7s               8r
=========================================  ===============  ===============
hop wires on M7 inside / beside the        252 / 52         304 / 0
corridor over ``u_chan3`` (y = 50 um)
the same over ``u_chan1`` (y = 230 um)     288 / 16         304 / 0
other nets' M7 within 30 um of the         51               85
corridor in the spine (y = 100 um)
setup, sign-off, top                       +54.1 ps         +80.0 ps
hold, sign-off, top                        +4.1 ps          +4.1 ps
flat setup / hold, func                    +59.6 / +3.2 ps  +69.2 / +4.4 ps
static drop, top, sign-off                 1.68% / 1.56%    1.62% / 1.56%
flat drop at 1.25 times the power          2.55% / 2.39%    2.42% / 2.56%
top cells, cell area                       66,718,          62,609,
                                           10,034 um2       9,710 um2
=========================================  ===============  ===============

The spine's own nets gave up corridor tracks in the spine to the hops and
moved beside it there, which the check does not judge. The flat VSS drop
rose by 0.17 points, since the entry registers now fill the lower 20 rows
of their fence; its worst node is in those rows at (297.8, 273.8) um, and
the worst VDD node at (308.9, 278.4) um.

Top wires over the partitions
-----------------------------

The final stage counts the top's signal wires over each partition
(``final_over_partitions.txt``). On the release build, with the bus nets
(hops and their far inverters' nets) apart from the rest:

===========  =====  ======================  ======================
partition    layer  bus nets, length (um)   other nets, length (um)
===========  =====  ======================  ======================
``u_chan0``  M6     none                    583, 16,493
``u_chan0``  M7     none                    583, 12,300
``u_chan1``  M6     144, 102                502, 7,099
``u_chan1``  M7     304, 25,947             540, 9,980
``u_chan2``  M6     none                    150, 1,500
``u_chan2``  M7     none                    245, 13,043
``u_chan3``  M6     91, 52                  341, 1,654
``u_chan3``  M7     304, 25,942             485, 20,357
===========  =====  ======================  ======================

Some 100 to 120 nets also show a few nanometres of M5 over ``u_chan0`` and
``u_chan2`` (2.5 and 5.9 um in all): the ends of the wires that land on the
partitions' pins at their edges. The flat timing now bounds the coupling of
these wires to the partitions' M5 (doc/plan.rst, Routing over the
partitions): with every listed net loaded for setup at SS and unloaded for
hold at FF, it leaves +37.0 ps of setup and +4.7 ps of hold, with 84.4 ps
of skew. The same check with ten times the loads failed at -764.4 ps of
setup, as it should.

Release run (run 8r)
--------------------

Run 8r is one ``make signoff`` from a clean checkout of commit ``c2aebab``
with an empty build folder, which took 61 minutes. It rebuilt both levels,
signed them off in turn with ``--record`` and ran every own check, all of
which passed, and wrote the hand-off views. From ``build/signoff_logs``::

    SIGNOFF PASS frl_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frl_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    frl_cluster  setup/func/SS   0.080004 ns, u_fec_corr.u_search.g_word[0].first[4] to u_fec_corr.u_search.root_value[7]
    frl_cluster  hold/func/FF    0.00407 ns, u_fe0.u_pack.unit[1][1] to u_fe0.u_pack.unit[1][20]/SI
    frl_cluster  drop/VDD        1.6163 % (at most 1.9), 11.3 mV at u_nbr_pass.entry[174]
    frl_cluster  drop/VSS        1.5564 % (at most 1.9), 10.9 mV at u_chan3 (260.58, 52.383)
    frl_cluster  drc             209973 markers in 13 stock rules, not judged; 203 of 1015 windows
    frl_chan     setup/func/SS   0.023439 ns, grp_in_data[10] to in_data[10]
    frl_chan     hold/func/FF    0.011685 ns
    frl_chan     drop/VSS        0.43729 % (at most 0.5)

The own checks on the same build::

    check_corridor: pass
    PASS check_levels: utilization 52.3%, widest channel 9.72 um, SLVT 0.6% / 3.8%, signals to M5 / M7
    PASS flat timing: setup WNS 42.1 ps (slow), hold WNS 4.4 ps (fast), skew 73.4 ps; with the coupling bound 37.0 ps setup, 4.7 ps hold
    PASS flat IR drop: VDD 2.42%, VSS 2.56%, limit 3%
    PASS scan shift frl_chan: 4 chains, 5968 flops shifted with length and parity as listed
    PASS scan shift frl_cluster: 8 chains, 35471 flops shifted with length and parity as listed
    23 passed, 0 failed                 (four-state outputs after reset)
    frl_chan PASSED                     (equivalence of the final netlist to the RTL)
    frl_cluster PASSED                  (equivalence of the final netlist to the RTL)

The flat setup of 42.1 ps is the shift mode's (``rst_n`` into
``u_chan3``'s ``u_sb_build.out_active``, a path-delay constraint); the
functional mode has 69.2 ps.

``signoff run --release`` at each level, from the project's folder with the
specification's limits beside it and the release build as ``build/``::

    SIGNOFF PASS frl_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frl_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed, the lock and record checks included, so release 1.0 is
commit ``c2aebab``.

What 8r did not run is listed in the release note (doc/release.rst).
