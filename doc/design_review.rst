Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and again after the specification was drafted. Each row gives the case that
failed, its severity, the change that answers it, and the bench run or flow
step that covers it. Run names are the ``+test`` values of the top-level
bench, and every run named here passes on the RTL.

===  ==============================================  ========  ==============================================  ============================================
id   failing case                                    severity  fix                                             covered by
===  ==============================================  ========  ==============================================  ============================================
R1   The start characters reached the channel only   high      Every character of the link reaches the         ``workload``: ``FIGURE
     as a flag, so it received 510 groups a                    channel, start and parity characters marked,    sustained_groups_per_kcycle`` 666, with
     superblock (665.4 per 1,000 cycles), below the            and ``sep`` drops them: 511 groups in 766.5     every group delivered.
     666.7 it must sustain.                                    cycles.
R2   A corrector taking 90 cycles a block clears     high      ``fec_corr`` accepts a block every 45 cycles    ``fec``: every block of all four links
     2.1 blocks in a 191-cycle block period, so                at most and finishes each within 120 cycles. A  flagged for eight block periods, all
     with every block flagged on all four links a              block is read out 256 cycles after it ends,     repaired, nothing lost. The corrector takes
     slot was rewritten before its block was                   well before its slot is reused.                 a block every 40 cycles.
     corrected.
R3   With one correction table per link, block       high      One 8-entry table per buffer slot, selected by  ``fec``: back-to-back flagged blocks on one
     k+1's entries arrived while block k was still             the slot being read and cleared when its read-  link with errors in the last words,
     being read, and block k left with errors and              out ends.                                       corrector backlogged.
     no unrepaired mark.
R4   A toggle-qualified configuration crossing       high      Four-phase request and acknowledge. The core    ``core_reset`` and ``ring_reset``: each
     loaded defaults after a ring reset, reloaded              loads the whole set when it leaves reset, a     reset alone in mid-traffic after odd and
     nothing after a core reset, and lost writes               configured bit is cleared by a ring reset, and  even numbers of writes, an access in the
     made during a core reset.                                 writes are refused while the core is in reset.  first cycle after each, a refused write.
R5   A virus of all video overflowed the line        high      The virus fills 75% of payload groups with      ``workload``: no overflow event, output
     buffer after about 9,600 cycles at 4 x 10 Gbps            video, islands and headers, and the rest with   checked against the model's vectors.
     out.                                                      gaps. The specification gives the resulting
                                                               SRAM duty.
R6   A 4K line at 24 bpp into 3 x 3 Gbps peaked      medium    The specification lists the legal pairs and     ``route``: a refused ``CHAN_MODE``.
     near 1,170 groups against 1,024.                          the node refuses others with status 2.          ``slow``: format 3 at 3 x 8 Gbps over
                                                               Overflow is a sticky event and never wraps the  several lines.
                                                               pointers.
R7   Status crossed by toggle: four links losing     medium    Status crosses as a snapshot held until         ``lock``: all four links lose lock within 3
     lock within 3 cycles flipped the toggle four              acknowledged. Events are sticky bits that the   cycles, read back through the ring.
     times and the ring saw nothing.                           ring clears.
R8   signoff adds ``macro_mw`` to the macro's        high      The limits add 0.2 mW, so each macro counts 3   Run 5: sign-off power lists each line bank at
     Liberty power, so 3 mW counted each SRAM at               mW. Macro clocks are never gated. Each bump is  2.84 mW from its Liberty at the workload, to
     5.8 mW, and single-point bump feeds overstated            a 16 um pad fed at the M9 strap points under    which the drop adds 0.2 mW; the top's drop is
     the drop.                                                 it.                                             fed at the M9 strap points under each pad;
                                                                                                               the flat analysis counts each of the 20
                                                                                                               macros at 3 mW (60 mW).
R9   The partition was sized from the synthesized    medium    The outline is fixed from the routed cell area  Run 2 measured 53.4% on the routed
     cell area, so routing growth of 8 to 24% would            of the first full pass.                         partition; the outline grew by 4.32 um and
     take it to 55 to 60%.                                                                                     ``scripts/check_levels.py`` measures 52.6% on
                                                                                                               the routed partition of run 5.
R10  The size check allows 1.5 times ``cells``, so   low       Kept on purpose at twice the estimates, since   Run 1: 23,263 partition cells at
     52,000 and 40,000 admit 78,000 and 60,000                 synthesis settings alone move the count by      ``STAGE_DEPTH`` 30 and 48,580 top cells,
     synthesized cells.                                        half.                                           against 26,000 and 20,000.
R11  The neighbour bus corridor had no width, and    low       A corridor about 30 um wide above the east      ``scripts/check_floorplan.py`` holds the bus
     304 bits need 19.5 um of fully used M7.                   halves of ``u_chan1`` and ``u_chan3``; each     pins and corridor at placement. The routed
                                                               hop one wire between register fences (run 7),   check finds no bus wire piece outside it in
                                                               each bit's registers at the x of its pins       run 8r (655 in run 7s, 4,041 in run 6r,
                                                               (run 8).                                        2,526 in run 5).
C1   4K120 at 3 x 6 Gbps passed the one-line rule,   high      A second rule: video, islands and headers of a  ``slow``: 4K120 at 3 x 6 refused, 4K120 at 4
     but a line period drains only 910 groups, so              line period must fit the output's capacity      x 8 over six lines with no overflow.
     every later line overflowed.                              over that period.
C2   A route change waited for a boundary of an      high      Leave the old link at its next start group, or  ``route``: moves from an unplugged link and
     unspecified link, which never came for an                 at once when it is unlocked, and join the new   between live links of unrelated phases.
     unplugged source, or cut a superblock in the              link at its next start group.
     middle.
C3   One unrepaired header or an overflow shifted    medium    Packets restart at every superblock start, and  ``overflow``: later lines are delimited and
     every later line until reset.                             each line end is kept as a pointer beside the   intact after an unrepaired header and after
                                                               line buffer, so the output ends each line       overflow.
                                                               where the input did.
C4   A ring access just after reset was taken up in  medium    A frame is one unbroken run of ``valid``.       ``ring_reset``: frames whose first byte is
     mid-frame and executed as another command.                After a reset a node ignores its input until    sampled at the first or second edge after the
                                                               ``valid`` has been low.                         release leave nothing at ``ring_out`` and
                                                               The top's pin register of ``ring_in_valid``     change no register, and one sampled at the
                                                               stays out of the ring reset, so that it shows   third edge is answered. A read started in the
                                                               a frame still running.                          first ring cycle after the reset gets no
                                                                                                               response, and the retry is answered.
===  ==============================================  ========  ==============================================  ============================================

Rows C1 to C4 came from the second review.

Power plan review
-----------------

The power plan was reviewed again against run 5's drop. Its rows are
covered by the runs of ``runs/r06_power_grid.rst`` and by the release run
of the README.

===  ==============================================  ========  ==============================================  ============================================
id   failing case                                    severity  fix                                             covered by
===  ==============================================  ========  ==============================================  ============================================
P1   The bus corridor was free of M7 straps over     high      The corridor is strap-free only over the        Flat drop at 1.25 times the power, run 5
     the whole die height, so the bus registers in             partitions. Over the spine it holds five pairs  against run 6: 6.93% and 10.94% to 2.55% and
     the strips and spine were fed sideways on M6              of 0.16 um M7 straps, over the strips the same  2.52%, maps in doc/images. The top's
     over 15 to 21 um, the worst drop of run 5.                straps cut to stubs.                            sign-off drop: 3.80% and 5.98% to passing.
P2   M8 and M9 of 1.6 um on a 12.5 um pitch spent    high      2 um straps, VSS and VDD alternating every      Worst node by segment (doc/plan.rst): pads
     about 2.3% between the pads and M6, and left              3.125 um over the whole core, 32% of each       and M9 from 2.5% to 0.8%; both layers now
     the core's west and south edges bare.                     layer for each rail; no signal uses them.       start 0.54 um from the core's edge.
P3   The strips lay outside the outer bump rows      high      The M8 offset puts straps of both rails over    Run 6's flat drop in the strips: 2.55% (VDD)
     with no M8 strap of VDD over the south strip              each strip's rows; M7 stubs join them to the    and 2.52% (VSS) at their worst; cutting the
     and only VSS's on the north strip's edge.                 strips' M6 pairs; one more M6 pair along the    north strip's M8 straps gave 6.42% and 7.80%.
                                                               north strip's outer rows.
P4   VSS read 1.57 times VDD on a grid built alike.  high      Cut counts by rail and layer pair were equal;   flat_ir.py prints cuts by rail and layer pair
                                                               the fault was the north strip's VSS M6 strap,   and feed nodes by pad; run 6's rails read
                                                               which overlapped its M5 straps by 21 nm and     2.55% and 2.52%.
                                                               got no via. The M6 offset now lands both
                                                               rails on each strip's rows.
P5   The plan counted 164 free M7 tracks in the      high      Stubs only where an M8 strap meets an M6 strap  Congested global-routing cells in the north
     corridor, leaving out the router's adjustment             of its rail, 0.16 um wide; a wide M6 pair and   strip's corridor: 91 in run 5, 455 with the
     and the strips' other nets; stock straps there            full-height stubs were taken out again after    wide pair (run 6c), 215 in run 6l; bus input
     had cost 133.7 ps.                                        they crowded the strip.                         setup at SS from -151.5 ps (6c) to met.
P6   The levels' powers add to 142.3 mW and the      medium    The derivation tabulates each region's current  doc/plan.rst, Currents: both sign-off figures
     flat analysis used 141.3 mW.                              and says which figures hold the SRAMs.          hold the SRAMs at 3.04 and 3.11 mW, the flat
                                                                                                               analysis at exactly 3 mW.
P7   The split of 0.6% and 1.8% left the partition   low       Re-derived once: partition 0.5%, top 1.9%.      The limits; the partition's sign-off drop is
     0.18% unused.                                                                                             0.44%, the top's passes 1.9%.
===  ==============================================  ========  ==============================================  ============================================
