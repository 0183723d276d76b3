Run 7: the top's DRC markers, the neighbour bus hops and the release run
=========================================================================

Run 6's release run signed off the partition but not the top: two DRC
markers of V0.M1.AUX.3, a gate-level run since fixed, and the levels check,
which had judged the top before the partition. The bus corridor check
found 4,041 bus wire pieces over the partitions outside the corridor. Runs
7a to 7h are trials on run 6's release build, each from the stage that it
changed. Run 7r was the first release run of these changes and run 7s
the release run.

V0.M1.AUX.3 at its cause (run 7a)
---------------------------------

The rule asks each V0 cut to be exactly as wide as the M1 round it across
the M1's length. Both markers of run 6 lie on cell pins:

==========================  =================  ===============================================
marker (um)                 cell               shapes in the merged GDS
==========================  =================  ===============================================
(6.56, 166.73)              ``XOR2x2`` (MX)    the cell's pin finger runs east to west over the
                                               V0 at 6.552 to 6.570 um; a router M1 wire runs
                                               north to south over the same cut, from 166.698
                                               to 166.752 um, with two 8 nm patches beside it
(303.35, 159.98)            ``AO21x1``         the same: a router M1 wire from 159.876 to
                                               160.002 um across the pin finger that holds the
                                               V0 at 303.336 to 303.354 um
==========================  =================  ===============================================

The flow ran the detailed router with M1 as its lowest layer at both levels,
and the router drew M1 wires between off-pin vias and the pin shapes (15,049
pieces at the top, 350 of them over 100 nm). Where such a wire crosses a pin
finger over one of the cell's V0 cuts, the M1 round the cut grows on all
four sides. The stock flow routes from the lowest signal layer, M2.

With M2 as the lowest layer of both the routing stage and the eco stage,
run 6's global routes routed with no M1 wire and no violation at both
levels (the top had 4 violations left before; the partition's detailed route
took 21 s in place of 67 s). A probe of the merged top GDS counted the V0
cuts under router M1 that M1 no longer meets flush on two opposite sides:
15,761 in run 6's GDS and none after the change. The probe is not the
deck, which found two of those cuts in the windows it sampled; the release
run's DRC judges the change. The routed top kept setup +33.6 ps and hold
+3.4 ps in the flow's own timing.

The neighbour bus hops (runs 7b to 7h)
--------------------------------------

In run 6's release the bus had 4,114 nets between its register stages: the
placement's repairs had put up to six buffers on each hop of some 130 um,
and the scan stage then moved each buffer into the nearest bus fence with
room, so that one bit's hop crossed the north partition row up to five
times (``u_nbr_pass.entry[275]``: north strip, spine, north strip and
spine again). Its slack at sign-off was 429 ps, so none of them was needed
for timing. 377 of the 457 nets with stray pieces had a pin outside the
corridor's x range; the other 80 went round the corridor's crowded ends.

=====  ==========================================  ========  ========  ==========  ===========
run    change                                      bus nets  outside   setup (ps)  hold (ps)
=====  ==========================================  ========  ========  ==========  ===========
6r     release run                                 4,114     4,041     +20.5       +6.7
7a     M2 as the lowest routing layer              4,113     3,921     +33.6       +3.4
7b     buffers off the hops, SDFHx4 registers,     1,231     2,444     +54.2       +2.3
       far inverters in the receiving fence
7c     7b, hops held to 5 um over their pins'      1,246     893       +77.5       +2.9
       span in global and detailed routing
7d     7c, far inverters straight across from      1,225     1,412     +75.1       +4.8
       their hop's start
7e     7c, M7 obstructions 30 um wide beside the   n/a       n/a       n/a         n/a
       corridor over the partitions
7f     7c, with the hops whose far inverter        1,216     1,062     +4.9        +2.9
       placement had made a CKINVDCx20
7g     7f, 10 ps more hold at the FEC buffers'     1,226     937       +65.7       -0.7
       inputs in the flow
7h     7g, eco stage mends the hold ends that its  1,229     937       +65.7       +1.9
       repair leaves
=====  ==========================================  ========  ========  ==========  ===========

Setup is the flow's own extracted timing at SS and hold at FF, at the final
stage. 7b removed 1,874 buffers from the hops at the scan stage, sized the
608 entry and spine registers to SDFHx4 (184 fF of load against 46 fF for
SDFHx1) and put each hop's far inverter into the fence of the register that
it feeds, so that the hop is one wire from a register in one fence to an
inverter in the next; the hop wires are kept from repair. With the hops
held straight (7c) the strays fell to 893, on 133 nets, 123 of them with
every pin inside the corridor's x range: the spine-to-exit hops leave the corridor in the
spine, whose M7 there also carries the spine's own nets and five supply
pairs, and come down beside it over ``u_chan3``, turning back in at the
south strip. In 7c, at y = 40 um over ``u_chan3``, 225 wires ran on M7
inside the corridor and 114 within 30 um of it; at y = 250 um over
``u_chan1`` 285 ran inside and 30 beside it.

7d placed each far inverter straight across from its hop's start, which
crowded the exit fence's rows and gave more strays. 7e overflowed the M7
of the corridor: detailed routing still had 192 to 254 violations, most of
them M7 spacing, in its last five passes (203 at the last), and was
stopped. 7f found five hops
whose far inverter setup repair had made a clock inverter, which the first
version of the step did not take for an inverter.

The sign-off command's timing of 7f (``signoff run --only timing``) gave
setup +14.6 ps and hold +0.3 ps, the hold into ``u_fec_buf0.u_ram`` from
``u_fe0.u_pack.write_data[58]``, where the flow's own timing read no hold end
under 2.9 ps. The FEC buffers have only typical views. The flow's
constraints now keep 10 ps more hold at their inputs (7g), which sign-off
does not read. In 7g the routed repair then changed nothing at three spine
registers' scan inputs, 0.7 ps short at FF (RSZ-0064): a hop register's
output also feeds the next register's scan input, and that branch is now
let go for hold repair alone; where the repair still leaves an end, the eco
stage puts a delay cell in front of its pin (7h), as the sign-off command's
notes on ECOs advise.

The corridor check stays open at 937 pieces in 7h. The spine's corridor
M7 is shared with the spine's own nets and supply pairs, and taking other
wires off the partitions' M7 beside the corridor overflowed it (7e, as 6a
and 6f before). What is left would need the spine's own nets kept off the
corridor's M7 or the exit hops brought out of the spine on M5.

First release run (run 7r)
--------------------------

Run 7r built both levels from an empty build folder at commit ``fbcb43c``
and signed them off in turn with ``--record``. The partition failed one
item, ``slew``: ``load_slew1591/A`` at 328.3 ps against 320 ps at SS in both
modes, behind an INVx1 driving 24 um of wire, which had met its limit on
the global routes where the partition repairs slew. The top passed every
check but ``levels``, which failed only because the partition's run had
failed:

=========================  =========================================
check (top, run 7r)        result
=========================  =========================================
drc                        pass; no V0.M1.AUX.3 in the 203 windows
                           (208,267 markers in 14 stock rules)
setup, hold                +18.1 ps at SS, +6.3 ps at FF
static drop                1.56% VDD, 1.56% VSS (limit 1.9%)
power at workload          137.8 mW, each partition counted with
                           the 21.33 mW of its own run
everything else            pass, but levels
=========================  =========================================

With the levels judged in turn, the top's power and drop now count each
partition with its own run's power (21.33 mW) at its pins, where run 6's
top counted the partitions' Liberty views alone: the top's drop rose from
1.47% and 1.28% to 1.56% and 1.56%, and its worst VSS node moved to
``u_chan3``'s pins.

Two repairs of the partition's slew were tried on run 7r's build. Keeping
10% of each slew limit in hand in the repair on global routes (run 7i)
changed the partition's layout, and the routed partition then broke the
limit at four pins, up to 338 ps. The top's eco stage, run on the routed
partition (run 7j), buffered the one net, routed 4 nets clean and left the
partition's timing as it was (+22.5 ps setup, +12.0 ps hold in the flow's
timing); the partition now has that stage.

Release run (run 7s)
--------------------

Run 7s is one ``make signoff`` from a clean checkout of commit ``3e235b0``
with an empty build folder. It rebuilt both levels, signed them off in
turn with ``--record`` and ran every own check on that build. The flow's
own timing of the routed top read +41.4 ps of setup and +3.2 ps of hold,
so its eco stage found nothing to repair; the partition's eco stage
buffered one net that broke its slew limit, as in run 7j. The verdicts and the
judged items that bind most, from ``build/signoff_logs``::

    SIGNOFF PASS frl_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frl_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    frl_cluster  setup/func/SS   0.054102 ns, nbr_xbar_in[168] to u_nbr_pass.entry[168]$_DFF_P_/D
    frl_cluster  hold/func/FF    0.0041 ns
    frl_cluster  drop/VDD        1.6823 % (at most 1.9), 11.8 mV at u_nbr_pass.entry[189]$_DFF_P_ (306.207, 279.45)
    frl_cluster  drop/VSS        1.557 % (at most 1.9), 10.9 mV at u_chan3 (260.58, 52.383)
    frl_cluster  drc             0 markers beyond stock; 208975 markers in 13 stock rules; 203 of 1015 windows
    frl_cluster  levels          frl_chan: build/signoff/frl_chan/report.json says PASS
    frl_chan     drop/VSS        0.43729 % (at most 0.5), 3.06 mV at u_line_buf.u_bank1.u_ram_clock_buffer_2
    frl_chan     slew/func/SS    0 pins over; worst hold2005/A 0.2882 ns (at most 0.32)

``lock`` reads not applicable in a checkout outside the project's folder
tree, where the specification's limits are not beside it; in the project's
own folder ``signoff run --only lock`` passes.

=======================================  =================  ==========================
figure                                   frl_chan           frl_cluster
=======================================  =================  ==========================
verdict                                  SIGNOFF PASS       SIGNOFF PASS
setup, worst of modes, SS                +23.4 ps           +54.1 ps
hold, worst of modes, FF                 +11.7 ps           +4.1 ps
static drop at workload power            0.41% / 0.44%      1.68% / 1.56%
clock slew at TT                         24.0 ps            33.5 ps
power at workload (SRAMs in it)          21.33 mW (12.17)   138.0 mW (97.8, partitions
                                                            and SRAMs)
coverage, lines and branches             98.7%, 97.1%       99.3%, 98.3%
mutants                                  30/30, 20/20       28/30, 19/20
DRC, LVS, gate-level runs                pass               pass
cells, cell area                         31,179, 4,597 um2  66,718, 10,034 um2
=======================================  =================  ==========================

The own checks on the same build:

=====================================  ==========================================
check                                  result
=====================================  ==========================================
flat timing, func                      +59.6 ps setup at SS, +3.2 ps hold at FF,
                                       skew 75.5 ps
flat timing, shift                     +24.2 ps, +5.4 ps
flat drop at 1.25 times the power      2.55% VDD, 2.39% VSS (limit 3%)
utilization, channels, SLVT, layers    52.3%, 9.72 um, 0.6% and 5.5%, M5 and M7
scan shift                             4 chains (5,968 flops), 8 chains (35,471)
four-state outputs after reset         23 known
equivalence of both final netlists     proved
hand-off views                         built
bus corridor                           fails: 655 pieces on 132 nets, 127 of them
                                       with every pin inside the corridor; 507
                                       over ``u_chan3``, 148 over ``u_chan1``
=====================================  ==========================================

The flat worst nodes lie in the north strip's bus entry rows, (308.9,
280.0) um on VDD and (303.2, 279.7) um on VSS; the top's sign-off puts
its worst VDD node at a bus entry register there too. The top's power and
drop now count each partition with its own run's power at its pins, so the
top's drop (1.68% and 1.56%) covers the currents that the partitions draw
through the top's grid.
