Verification
============

The top-level testbench ``tb/frl_cluster_tb.sv`` drives the four input links
at 4 x 12 Gbps, configures the cluster through the ring, and checks every
output lane against vectors from the reference model. It runs in Verilator
and in the four-state simulator. The partition is tested where it stands.

Reference model
---------------

``model/frl_model.py`` implements the specification: the scrambler, lane
coding, RS(255,251) encoding and the decoding rule, superblock framing,
packets, the legal-pair table and ring frames. ``tests/gen_cases.py`` uses
it to write every file in ``tests/cases``. The files are generated and
committed, and CI regenerates them and compares.

You regenerate the files with ``python3 tests/gen_cases.py``, or one profile
with its name as argument. The seeds are fixed, so a run gives the same bytes
every time. ``tests/test_model.py`` checks the model itself (encoding,
repair of one and two errors, the decoding rule on three errors against a
search, scrambling, framing round trips, packet delivery, the legal-pair
mask and ring frames) and fails when a file in ``tests/cases`` differs from a
fresh run.

The model gives the channel's expected output as two streams per link: the
video groups with their line ends, and the data islands. A packet cut at a
superblock start keeps its video groups and loses its line end, a cut data
island is dropped, and a video header of length 0 is a gap. Errors pass
through the decoding rule, so a repaired block gives the sent data and an
unrepaired one what was received.

Vector files
------------

Each file holds one hexadecimal record a line, for ``$readmemh``. A profile
names one traffic pattern, and the same profile serves several runs.

================================  ==========  =====================================================
file                              record      content
================================  ==========  =====================================================
``traffic_P_lK.hex``              64 bits     payload groups of link ``K``, 502 a superblock, in order
``video_P_lK.hex``                68 bits     expected video groups: ``[65]`` first video group of a
                                              superblock, ``[64]`` line end, ``[63:0]`` data
``island_P_lK.hex``               64 bits     expected data-island groups, 8 a packet
``errors_P_lK.hex``               48 bits     injected errors: ``[47:36]`` superblock, ``[35:32]`` block,
                                              ``[31:16]`` block position, ``[15:0]`` XOR mask of the character
``blocks_P_lK.hex``               20 bits     outcome of each flagged block: ``[19:8]`` superblock,
                                              ``[7:4]`` block, ``[0]`` unrepaired
``golden_lK.hex``                 72 bits     the first two superblocks of ``traffic_golden_lK`` coded as
                                              link words, start word first
``counts_P.hex``                  32 bits     per link: superblocks, video groups, islands, line ends,
                                              repaired and unrepaired blocks
================================  ==========  =====================================================

An error mask is applied to the character before scrambling, so the same
positions are hit whatever the scrambler state. Expected video and island
files already hold what the cluster must deliver for the injected errors:
repaired blocks give the sent data, unrepaired ones what was received.

Every file begins with a ``//`` comment line that names its generator. The
errors and blocks files of a profile without errors hold only that line.
``counts_P.hex`` holds six records for each of links 0 to 3, in the order of
the table, and zeros for a link that the profile does not drive.

Profiles
--------

A profile on link 0 alone is meant to be routed to several channels at once,
each at its own output rate.

==========  ======  ===========  ======================================================
profile     links   superblocks  content
==========  ======  ===========  ======================================================
workload    0 to 3  24           lines of 1,440 video groups in packets of random
                                 length and one data island, where video, islands and
                                 headers fill 75% of payload groups
rates       0 to 3  12           lines of 720 video groups at 60% fill, with gaps of
                                 both kinds and video headers of length 0
slow        0       39           four lines of 1,800 video groups, 4,851 payload groups
                                 a line (the line period of format 3)
k120        0       29           six lines of 1,440 video groups, 2,426 payload groups
                                 a line (the line period of format 2)
fec         0 to 3  12           as rates, with every block of superblocks 2 and 3
                                 flagged (one or two errors in every codeword, one of
                                 them in the last two slot words), errors in parity
                                 characters only in superblock 6, unrepairable blocks
                                 with every error in video payload in superblocks 5
                                 and 8, and single errors in superblocks 10 and 11
fecoff      0 to 3  5            as rates, with every block of superblocks 1 and 2
                                 flagged by one or two errors in each codeword, all
                                 in video payload and all within the corrector's
                                 reach, and one block of superblock 3 hit in its
                                 parity characters only
golden      0 to 3  2            short lines with mixed packets, and a video packet
                                 (links 0 and 2) or data island (links 1 and 3) cut at
                                 the start of superblock 1
overflow    0       11           three lines of 1,800 video groups with 25 groups of
                                 blanking, more than a channel at 3 x 3 Gbps holds
unrep       0       9            as rates, with two unrepairable blocks: one sets the
                                 end bit of a video header inside a line (superblock
                                 3), the other turns a video header into a gap
                                 (superblock 4), so that the rest of its packet is
                                 parsed as packets up to the next superblock start
blank       0       11           a line of 1,170 video groups, 4,260 groups of
                                 blanking, then a line of 40 video groups
flood       0       74           8,200 lines of one video group, each with two gap
                                 groups, two superblocks of gaps, then five superblocks
                                 of back-to-back data islands and one more island
short       0 to 3  88           lines of 20 to 80 video groups in packets of up to 80,
                                 each with a data island and 20 to 60 gap groups
==========  ======  ===========  ======================================================

The expected files of ``overflow`` give what the link carries. The channel at
3 x 3 Gbps must drop video and raise its overflow event instead. In the same
way the island file of ``flood`` holds every island sent, and the channel
drops whole islands at its full packet store. The files of ``fecoff`` are
written with correction off, so every flagged block is expected as received
and unrepaired, although the corrector would repair each one.

==========  ============  ============  =========  =======  ==========
profile     video groups  line ends     islands    flagged  unrepaired
==========  ============  ============  =========  =======  ==========
workload    8,640         6             6          0        0
rates       2,880         4             4          0        0
slow        7,200         4             4          0        0
k120        8,640         6             6          0        0
fec         2,880         4             4          13       2
fecoff      1,440         2             2          9        9
golden      379 to 501    3 or 4        3 or 4     0        0
overflow    5,400         3             3          0        0
unrep       2,135         4             5          2        2
blank       1,210         2             2          0        0
flood       8,200         8,200         277        0        0
short       21,745 to     431 to 439    431 to     0        0
            21,963                      439
==========  ============  ============  =========  =======  ==========

The figures are per link and count what the channel must deliver.

Bench runs
----------

You select a run with ``+test=NAME``. Every run first checks the bench's
own encoder against ``golden_lK.hex``, and every enabled channel's output is
decoded and held to the model's streams: start words, scrambling, RS
syndromes of every block, packet headers, and the video, line ends and
islands of the routed link. ``tests/run_bench.sh`` builds the bench once and
runs them all, or the runs named after the build folder. ``BENCH_JOBS`` sets
the number of build jobs (4 by default).

=============  ==============================================================
run            what it covers
=============  ==============================================================
workload       the power virus at 4 x 12 Gbps in and 4 x 10 Gbps out, the
               neighbour bus inverted every cycle,
               ``FIGURE sustained_groups_per_kcycle``, and the port rates,
               SRAM duty and bus toggles described below
rates          every output rate on 3 and 4 lanes, with a lane change in
               mid-traffic taking effect at the next output superblock
fec            every block of all four links flagged for eight block periods,
               errors in the last words, unrepairable blocks, ``FEC_COUNT``,
               then correction off (``FEC_CTRL`` 0) with the ``fecoff``
               profile: flagged blocks delivered as received, counted as
               unrepaired, the unrepaired-block and unrepaired-group events
               and no overrun,
               then at every node a status read cancelled by a ring reset
               whose first edge is the one where the node acts on it (see
               Ring reset timing in the specification), the node's ID read
               from the first ring cycle after each reset, and the cores'
               unrepaired-block events read back after all five resets,
               then flagged blocks on all four links faster than the link
               rate, so that the corrector falls behind: every block counted
               once, the overrun event of every link, late blocks delivered
               as received and all others corrected, and channel 1's
               catch-up behind them (see Mutants)
enable_unrep   channel 0 enabled by a ``CHAN_MODE`` write that the core loads
               after an unrepaired block 3 has arrived and before its
               read-out (``enable`` vectors); its ``EVENTS`` must read 0
               4,000 cycles later, since it takes no group of that block,
               and an unrepaired block that arrives later while it runs must
               raise the unrepaired-group event
route          route changes between live links and away from an unplugged
               one, a channel disabled and re-enabled in mid-traffic, refused
               ``CHAN_MODE`` writes, hop counts and frames of other lengths,
               reads of 5 and 7 bytes at hop 1 discarded, the eight
               addresses one bit away from ``ID`` answered as no register,
               and a response held behind a frame that passes the node
disable_lines  every channel disabled twelve times in mid-traffic on the
               ``short`` profile and enabled again a few hundred cycles after
               its output stops; each disable is timed from the channel's
               last start word so that the core takes it at a chosen point
               of the output superblock (seven in its last 100 cycles, five
               spread over the rest), the output must end the superblock
               running when the write is answered and stay quiet while
               disabled, and after every stop and at the end the lines sent
               of ``LINE_COUNT`` must equal the packets with a line end seen
               at the channel's lanes, and never exceed the lines received;
               it runs as an extra bench at both levels
core_reset     a core reset alone after odd and even numbers of writes, writes
               and status reads refused during it, resets started at stepped
               points of a read and a write (a status read answered as done
               must carry the running channel's status), the first cycle
               after the reset, and a status read of channel 0 met by a core
               reset one ring edge before its node acts, refused with status 1
ring_reset     a ring reset alone in mid-traffic, a frame started in its first
               ring cycle left unanswered, and the retry; before and after
               the traffic, both resets through their pins in test mode,
               where every node and core must answer while the pins are
               high, a ring reset pulse must return the nodes' sets to their
               reset values, and a core in reset must refuse reads and
               writes; last, with the ring idle, frames whose first byte is
               sampled at the first and second edge after a ring reset
               (``00 00 40 00 04 00 00 00``, an op ``00`` frame that holds a
               write of ``XBAR_ROUTE``, and a read of ``ID``) must leave
               nothing at ``ring_out`` and change no core register, and the
               read of ``ID`` sampled from the third edge must be answered
slow           format 3 at 3 x 8 Gbps and 4K120 at 4 x 8 Gbps over several
               lines, refused 4K120 at 3 x 6, ``IN_BLANK`` and ``LINE_COUNT``
               read while lines arrive
lock           all four links losing lock within 3 cycles, read back through
               the ring, and relock
bist           March C- on all 20 macros, every register written and read
               back, the write response's latency
overflow       overflow at 3 x 3 Gbps with whole lines lost, an unrepairable
               header, catch-up at the high-water mark, a blank target of
               1,031 groups from 4,260 blanking groups at a scale of 62/256,
               and channel 0's ``EVENTS`` cleared by writing ones
flood          8,200 lines read back in ``LINE_COUNT`` at 4 x 10 Gbps, then
               at 4 x 6 Gbps a flood of islands that overflows the packet
               store and keeps it from running empty for a whole output
               superblock, so that 55 islands fill it and the 7 groups left
               carry none, the first four islands of the flood kept, and the
               packet overflow event clear before the flood. Channel 3 sends
               the lines at 4 x 6 Gbps, so its line-end queue overflows:
               line ends dropped but never the first eight, the video of
               joined lines delivered in order, the line-end queue event,
               and ``LINE_COUNT`` counting only the recorded lines
bist_fault     March C- at every node with a fault placed in one SRAM model,
               which alone must fail (see Memory fault runs)
fec_count      over 1,024 repaired blocks on every link (257 superblocks,
               about 200,000 cycles), read back in ``FEC_COUNT``; too long
               for the design's bench, it runs as an extra bench
=============  ==============================================================

The twelve functional runs take about 22 s together in Verilator (22.1 s in
one run of ``tests/run_bench.sh`` at commit ``6d97e90``, the workload 1.4 s
of it), and ``fec_count`` takes 8.4 s more. The workload, fec and
flood runs also pass in the four-state simulator with seed 1, where the
virus window opens 90 ns later and channel 3 drops 1,045 line ends rather
than 1,140. The other runs were not repeated there. ``disable_lines``
took 3.8 s in Verilator at commit ``4b3439f``, where all 30 runs of
``tests/run_bench.sh`` passed, and it also passes in the four-state
simulator with seed 1. The mutant checks and their draws are described
under Mutants below.

What the bench does not check: BIST fault detection (no fault can be
injected from the ports), the gap positions of the output, and the scan
chains, which the scan shift simulation covers. Legal input never makes the
corrector late, so the corrector overrun event and the release of a block
whose corrections are still being written are reached only by the ``fec``
run's input above the link rate. The ring
cycle in which a node enters a ring reset is not checked, because the
specification leaves a node's latency open and the nodes after it are in
reset in that cycle. A change of ``FEC_CTRL`` while blocks wait for the
corrector is not run. Which line ends the full queue drops is checked only
in that the first eight are kept, and which islands the full store drops
only in that the first four of the flood are kept, because the ports do
not show when a group reaches the queue or the store. The SRAM duty is
checked as counts over the window, not cycle by cycle.

``FIGURE sustained_groups_per_kcycle`` is measured over the superblocks that
a channel delivered whole, so it still reads 666 when a link stops after
four superblocks (see the demonstrations below). The port rates of the
power virus checks are what catch a stopped link.

Power virus checks
------------------

The workload run counts activity over a window of four whole lines of
link 0, 11,870 cycles, which opens once the last link has sent five
superblocks. The bench counts words and neighbour bus toggles at the
ports, and probes that it binds into the SRAM models count each macro's
writes and reads at its pins. The sign-off command counts such a bind as
the bench reaching into the design, so the probes and the SRAM checks are
built only where ``FRL_MACRO_PROBES`` is defined, which
``tests/run_bench.sh`` does: under sign-off the workload run checks the
port rates and the bus toggles, and prints that the SRAM duty was not
checked. The legal cycles of each macro are those of the SRAM duty table in the
specification. Each figure is printed as a ``FIGURE`` line, and the run
fails when one is out of its range.

=================================  ============================  ===================  ================
figure                             measure                       range                workload run
=================================  ============================  ===================  ================
``virus_linkK_accepted_gbps``      words at ``rx_lK`` of 72      4 x 12 Gbps, within  47.998 to 48.004
                                   bits, over the window         two words
``virus_chanC_sent_gbps``          words at ``tx_cC``, 4 lanes   4 x 10 Gbps, within  39.997
                                   of 18 bits, over the window   two words
``virus_fec_bufK_legal_pct``       accesses over legal cycles    99% to 101%          99.96 to 100.00
``virus_chanC_bankB_legal_pct``    accesses over legal cycles    85% to 100%          88.98 to 89.26
``virus_nbr_toggle_pct``           toggles of the least active   100%                 100.00
                                   of the 608 bus port bits
=================================  ============================  ===================  ================

The run also prints ``virus_clk_period_ns`` and the window as
``virus_from_ns`` and ``virus_to_ns`` (7,237 and 19,107 ns), so that the
power analysis can take the same window. The log line beside each macro's
figure gives its writes, reads and duty: 66.8% of cycles for the FEC
buffers and 24.2% to 24.3% for the line banks.

A FEC buffer is held close to 100% on both sides, because fewer accesses
would lose data and more would be illegal. A line bank is held to 85%: the
workload's video gives 89%, and the rest of its legal cycles is left to the
islands, headers and blanking of each line. The statement that the power
virus accesses every SRAM in every legal cycle is therefore met by the four
FEC buffers and not by the 16 line banks. A probe that cannot place its
macro, a macro with other than one probe, and an empty window fail the run.

Failing demonstrations
----------------------

Every check added with the power virus, correction off and the line-end
queue was seen to fail once on a bad input. You repeat the first four with
the bench that ``tests/run_bench.sh`` builds, for example
``BUILD/obj/Vfrl_cluster_tb +test=workload +virus_stop_link=2 +period_ns=1``
from the repository's root. None of these options is in the default runs.

=================================  ==================================  ==========================================
run and option                     bad input                           what the run printed
=================================  ==================================  ==========================================
``workload +virus_stop_link=2``    link 2 stops after four             ``link 2 accepted at 0.000 Gbps``, and
                                   superblocks                         ``fec_buf2`` and ``chan2_bank0`` to
                                                                       ``chan2_bank3`` at 0.00% of their legal
                                                                       cycles, 6 errors
``workload +virus_hold_nbr``       the neighbour bus is held still     ``a neighbour bus bit toggled in 0 of
                                                                       11870 cycles``, 1 error
``fec +fec_keep_correction``       the ``fecoff`` profile is sent      repaired video groups against the
                                   with correction on                  expected ones on all four channels,
                                                                       ``FEC_COUNT`` 13 to 17 repaired where 11
                                                                       were expected, no unrepaired-block or
                                                                       unrepaired-group event, 19 errors
``flood +flood_fast_lines``        channel 3 sends the lines at        channel 3 ``EVENTS 00, expected 10``
                                   4 x 10 Gbps                         before the flood and ``02, expected
                                                                       12`` after it, ``no line end dropped``,
                                                                       4 errors
=================================  ==================================  ==========================================

No input can make a correct queue or store drop its first line ends or
islands, since both start empty. Those two checks were seen to fail in the
flood run of a copy of the bench that was not kept, which forced the
store's room signal low for the first island of channel 0 and the line-end
queue's room signal low for the first line end of channel 3. That run
printed ``island 0 of the flood dropped, while the store had room for
four`` and ``line end 0 dropped, while the queue had room for eight``, with
2 errors.

The checks of frames met by a ring reset and of ``enable_unrep`` were seen
to fail on release 1.2's RTL, before the ring input valid register left the
ring reset and the unrepaired-group event was limited to the groups that a
channel takes. The first 8-byte frame was taken from its third byte as a
write of 4 to ``XBAR_ROUTE``, which was answered and read back as 4, the read
of ``ID`` from the first and second edge left frames of 4 and 5 bytes at
``ring_out``, and ``enable_unrep`` read ``EVENTS`` 08:

.. code-block:: text

   ERROR ring: 8-byte frame 00 00 40 00 04 00 00 00 from edge 1 after a ring reset left 6 bytes c0 00 04 00 00 00 at ring_out
   ERROR 8-byte frame 00 00 40 00 04 00 00 00 from edge 1 after a ring reset: top register 00 reads 00000004, expected 00000000 under mask ffffffff
   ERROR ring: 6-byte frame 80 1f 00 00 00 00 from edge 1 after a ring reset left 4 bytes 00 00 00 00 at ring_out
   ERROR ring: 6-byte frame 80 1f 00 00 00 00 from edge 2 after a ring reset left 5 bytes 1f 00 00 00 00 at ring_out
   ERROR channel 0: EVENTS 08 after an enable ahead of an unrepaired block's read-out, expected 00

The guards of ``enable_unrep`` on where the write lands were seen to fail
with the write started after link word 440 (``outside words 475 to 510``)
and after word 560 (``answered 302 cycles after block 3's last word, after its
read-out``), in a copy of the bench that was not kept.

``disable_lines`` was seen to fail on release 1.3's RTL, which counted a
line end as sent when the scheduler decided its packet header. The output
takes groups ahead of the lanes, also the first groups of the next
superblock, and a disable drops those at the superblock end, so a line end
whose packet would have opened the next superblock was counted but never
sent. Seven checks failed, after five of the 48 stops and at the end on
channels 0 and 2:

.. code-block:: text

   ERROR channel 2: stop 1 after superblock 3 inside a line, LINE_COUNT says 17 lines sent, 16 packets with a line end left the lanes
   ERROR channel 0: stop 2 after superblock 9, LINE_COUNT says 31 lines sent, 30 packets with a line end left the lanes
   ERROR channel 0: stop 5 after superblock 19 inside a line, LINE_COUNT says 86 lines sent, 84 packets with a line end left the lanes
   ERROR channel 2: stop 11 after superblock 36 inside a line, LINE_COUNT says 213 lines sent, 211 packets with a line end left the lanes
   ERROR channel 2: stop 12 after superblock 38 inside a line, LINE_COUNT says 224 lines sent, 221 packets with a line end left the lanes
   ERROR channel 0: at the end, LINE_COUNT says 274 lines sent, 272 packets with a line end left the lanes
   ERROR channel 2: at the end, LINE_COUNT says 279 lines sent, 276 packets with a line end left the lanes

A check fails when the difference changes, so a miscount is reported at the
stop that made it and not again at every later stop.

Memory fault runs
-----------------

The SRAM models in ``tb/models`` can each hold one behavioural fault, which
``+sram_fault`` selects and ``+fault_macro`` places. The macro is named by its
path below the top, such as ``u_chan1.u_line_buf.u_bank2.u_ram`` or
``u_fec_buf3.u_ram``. Every other instance, and every run without these
plusargs, behaves exactly as the plain model. The netlist simulations of
sign-off use the same models without these plusargs. The faulty model
prints the fault it holds at time 0.

========================  ============================================================  =========
plusarg                   meaning                                                       default
========================  ============================================================  =========
``+sram_fault=KIND``      ``stuck``, ``transition``, ``coupling`` or ``decoder``, and
                          in the bench of release 1.1 ``sweep``
``+fault_macro=PATH``     the faulty instance, not needed for a sweep
``+fault_addr=HEX``       word of the faulty cell, of the coupling's aggressor, or the  ``5a``
                          address that selects the wrong word
``+fault_bit=N``          bit of the faulty cell or of the aggressor                    37
``+fault_value=V``        stuck: the value read; transition: the value the cell cannot  1
                          change to; coupling: the aggressor's new value that couples,
                          or for a state coupling the value it holds
``+fault_pair_addr=HEX``  word of the coupling's victim, or the word that the faulty    ``a5``
                          address selects
``+fault_pair_bit=N``     bit of the victim                                             21
``+fault_coupling=TYPE``  ``idempotent`` (the victim is forced to ``+fault_forced``),   idempotent
                          ``inversion`` (the victim is inverted), and in the bench of
                          release 1.1 ``state`` (the victim is forced to
                          ``+fault_forced`` at every write of either word that leaves
                          the aggressor holding ``+fault_value``)
``+fault_forced=V``       value forced on the victim                                    0
========================  ============================================================  =========

The run ``+test=bist_fault`` starts March C- at every node and reads
``BIST_STATUS`` of each. The node that holds the faulty macro must report
done, fail and that macro's bit alone, and every other node done without a
fail. The run fails on a missing or unknown kind, on a path that names none
of the 20 macros, and when the fault goes undetected, so a fault that is
never placed cannot pass. The model stops the run on an unknown kind or
coupling type.

March C- detects every stuck-at fault, every transition fault, every address
decoder fault, and coupling faults of the inversion, idempotent and state
kinds between cells in different words, in either address order, as long
as they are not linked to other faults. Advances in Electronic Testing:
Challenges and Methodologies gives these fault models in section 8.3 and the
march patterns in section 8.4.2. The controller of release 1.0 writes only
all-zero and all-one words, so a coupling between two cells of one word escapes where the
forced value is the one the word write gives the victim anyway (a rising
aggressor that sets its victim to 1, or a falling one that clears it).
Section 8.4.3 of the same book treats memory data backgrounds. March C-
also has no pause, so it does not test data retention.

The eight runs of ``tests/run_bench.sh`` place one fault of each kind in one
line bank and in one FEC buffer. Each passed in Verilator and in the
four-state simulator, whose memories start unknown.

=========================  =================================  ====================================  ===========  ======
run                        macro                              fault                                 status       time
=========================  =================================  ====================================  ===========  ======
bist_stuck_256x64          ``u_chan0.u_line_buf.u_bank3``     bit 37 of word 5a stuck at 0          hop 1: 0x83  0.5 s
bist_stuck_256x128         ``u_fec_buf1``                     bit 101 of word 3c stuck at 1         hop 0: 0x23  0.5 s
bist_transition_256x64     ``u_chan1.u_line_buf.u_bank2``     bit 5 of word c3 cannot rise          hop 2: 0x43  0.4 s
bist_transition_256x128    ``u_fec_buf2``                     bit 127 of word ff cannot fall        hop 0: 0x43  0.4 s
bist_coupling_256x64       ``u_chan2.u_line_buf.u_bank1``     bit 12 of word 10 rising forces bit   hop 3: 0x23  0.5 s
                                                              50 of word 11 to 0
bist_coupling_256x128      ``u_fec_buf3``                     bit 0 of word f0 falling inverts bit  hop 0: 0x83  0.5 s
                                                              64 of word 0f
bist_decoder_256x64        ``u_chan3.u_line_buf.u_bank0``     address 80 selects word 00            hop 4: 0x13  0.6 s
bist_decoder_256x128       ``u_fec_buf0``                     address 01 selects word fe            hop 0: 0x13  0.5 s
=========================  =================================  ====================================  ===========  ======

The status column is ``BIST_STATUS`` of the faulty macro's node, and every
other node read 0x01. Times are the Verilator run times of one build. The
eight runs add about 4 s, so ``tests/run_bench.sh`` runs them by default.

You can see the checks fail as follows. With
``+fault_macro=u_chan4.u_line_buf.u_bank1.u_ram`` the run stops with an error
that names no macro, and with ``+sram_fault=stuk`` the model stops it. The
intra-word coupling that escapes makes the run fail, as it should:

.. code-block:: text

   +test=bist_fault +sram_fault=coupling +fault_macro=u_chan2.u_line_buf.u_bank1.u_ram
   +fault_addr=20 +fault_bit=3 +fault_value=1 +fault_pair_addr=20 +fault_pair_bit=9
   +fault_coupling=idempotent +fault_forced=1

   ERROR node 3: BIST_STATUS 00000001 with a coupling fault in
   u_chan2.u_line_buf.u_bank1.u_ram, expected 00000023

With ``+fault_forced=0`` in the same command the fault is detected and the
run passes.

Memory fault runs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of release 1.1 (see Memory test backgrounds in the
specification) adds the state coupling and a sweep to the SRAM models, a
check of the run length, and the seven runs below to ``tests/run_bench.sh``.
The eight runs above keep their faults and the status they must report.

Every March C- of this bench reads ``BIST_STATUS`` of each node 200 cycles
after the run bits are written, and fails if a node already reports done, so
a status left from an earlier run cannot pass. Where the build defines
``FRL_MACRO_PROBES``, as ``tests/run_bench.sh`` does, a probe bound into
each controller counts the cycles from the edge that takes the rising run bit
to the first edge that sees done. The run fails unless every channel node
takes 17,925 cycles and the top node 20,485, the figures of the
specification. The sign-off bench and the four-state simulator leave the
probe out and print that the length was not checked.

A sweep (``+sram_fault=sweep``) places an intra-word coupling in word
``+fault_addr`` of all 20 macros and moves each one on after every burst of
accesses, that is after every March C- run. The runs take turns at
complementary positions (bit i and W - 1 - i), adjacent ones, and positions
one index bit apart. Each macro starts at its own positions, taken from the
digits of its path, and the couplings cycle through idempotent and state
couplings that need the pair written unequal and those that need it equal.
The models print each coupling as they take it. ``bist_word_sweep`` runs
March C- 12 times and needs done, fail and all four macro bits at every node
after each run. Over the 12 runs the line banks see all 32 complementary
pairs in both orders and all 63 adjacent pairs, and the FEC buffers see 47
pairs, 16 of them complementary and 16 adjacent.

============================  ==============================  ===================================  =============  ======  ============
run                           macro                           fault                                status         time    release 1.0
============================  ==============================  ===================================  =============  ======  ============
bist_word_idempotent_256x64   ``u_chan2.u_line_buf.u_bank1``  bit 3 of word 20 rising forces bit   hop 3: 0x23    1.4 s   missed, 0x01
                                                              9 of word 20 to 1
bist_word_idempotent_256x128  ``u_fec_buf2``                  bit 100 of word 9c falling forces    hop 0: 0x43    1.7 s   missed, 0x01
                                                              bit 36 of word 9c to 0
bist_word_inversion_256x64    ``u_chan3.u_line_buf.u_bank2``  bit 40 of word 77 rising inverts     hop 4: 0x43    1.5 s   found, 0x43
                                                              bit 41 of word 77
bist_word_inversion_256x128   ``u_fec_buf1``                  bit 127 of word e1 falling inverts   hop 0: 0x23    1.3 s   found, 0x23
                                                              bit 0 of word e1
bist_word_state_256x64        ``u_chan0.u_line_buf.u_bank0``  bit 17 of word 4b holding 1 forces   hop 1: 0x13    1.1 s   missed, 0x01
                                                              bit 49 of word 4b to 1
bist_word_state_256x128       ``u_fec_buf3``                  bit 8 of word 02 holding 0 forces    hop 0: 0x83    1.8 s   missed, 0x01
                                                              bit 7 of word 02 to 0
bist_word_sweep               all 20                          12 runs of 20 couplings              0xf3 at every  17.2 s  missed
                                                                                                   node
============================  ==============================  ===================================  =============  ======  ============

The first run is the escape shown above. Bits 100 and 36 differ only in
index bit 6, so only the FEC buffers' background in runs of 64 bits writes
them unequal, and bits 17 and 49 of a line bank likewise need the background
in runs of 32. An inversion coupling is found by every background, so
release 1.0 finds the two inversion runs too.

With both patches, all 27 runs of ``tests/run_bench.sh`` passed in one
Verilator build, every node taking 17,925 or 20,485 cycles, and the times
above are from that run. The eight runs of release 1.0 now take 10.3 s
together, since each March C- is seven or eight times longer. The fifteen
memory fault runs and ``bist`` also passed in the four-state simulator with
seed 1, without the length check.

With the bench patch alone, on the RTL of release 1.0, every March C-
measured 2,565 cycles at every node and failed on the length. Apart from
that, the eight runs of release 1.0 and ``bist`` read the expected status,
and the new runs read what the last column gives. The sweep stopped after
two runs with 20 errors. Its first run read 0xf3 at hops 2 and 4, whose
macros held couplings that need the pair written equal, and 0x01 at the
other three. The check for a status left from an earlier run was seen to
fail on a copy of the bench that did not re-arm the controllers between the
runs of a sweep. From the second run on, every node read 0xf3 just after
the run bit, which the sweep's own status check would have passed.

Under the sign-off command, ``signoff/frl_cluster.toml`` runs the eight
runs of release 1.0, the six runs of couplings within one word and the
sweep as an extra bench. In release 1.0 the partition's configuration ran
no memory fault run, and on the changed RTL its mutant check left mutant 4,
which holds the compare of slice 0 of line bank 3 at no fail. Each line
bank's runs above and the sweep run as an extra bench of
``signoff/frl_chan.toml`` too, and the sweep catches mutant 4. In release
1.1 these ran in the change's own configurations. In the release run 9r
both of them passed their bench, gate-level and
mutant checks, and the patched bench's own script passed all 27 runs, with
every channel node taking 17,925 cycles and the top node 20,485.

Mutants
-------

In the sign-off mutant check of run 5 the bench caught 30 of 30 and 20 of 20
mutants of the partition and 28 of 30 and 19 of 20 of the top, before the
ring reset check of the ``fec`` run was added. That check now catches the
top's survivor 28, which takes the reset off the ``hold`` register of
``u_chan1``'s ring reset synchroniser, so that the node enters a ring reset
one ring cycle late. The node then still acts, at the reset's first edge, on
a status read that the specification cancels, and the core's events go into
a snapshot that the reset discards. The ``fec`` run fails at hop 2 with
``EVENTS 00000000 after ring resets that cancelled status reads, expected
00000008``, and the other 18 runs pass. The check now ends a run of its own
(``ring_events``), since setting the channels up again after it broke the
gate-level fec run. The release run's mutant check drew its mutants before
that move and caught 28 of 30 and 19 of 20 at the top.

You can repeat this on a copy of the RTL outside the repository. In the
copy, give ``reset_sync`` a twin whose ``hold`` is clocked without the
reset, give ``frl_chan`` a twin that uses it for ``u_ring_reset``, and
instantiate that twin as ``u_chan1`` in ``frl_cluster``. Both simulators
fail the ``fec`` run on the copy and pass it on the RTL.

Two other survivors of the top need a late corrector, which no legal
input makes. Mutant 6 loses the corrector overrun event of link 2, and
mutant 107 applies corrections to a block released before its outcome is
known. The ``fec`` run's late corrector phase catches both on the folded
sources (Review draws on the folded sources below).

In the release run 9r of release 1.1, on the patched RTL, the bench caught
30 of 30 and 20 of 20 mutants of the partition with the memory fault runs,
29 of 30 by the functional runs alone, and 28 of 30 and 19 of 20 of the
top. The top's survivors are 6, 27 and 107, as in release 1.0.

Review draws on the folded sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's review draws (``--seed`` 11 to 13 on the release build of run
9r) caught 80% and 83% of the partition's mutants in two of three draws.
The draws were taken again at both levels on the folded sources, with
``signoff run signoff/LEVEL.toml --only mutants --seed N`` and the release
draw without ``--seed``: once before the checks below were added, and once
after them, in run 10m on a clean checkout of commit ``6d97e90``. The
figures count the memory fault runs and ``fec_count``, which run as extra
benches. The figure of the design's own runs alone, which binds at a
release, is given in brackets where it differs. A mutant that the
sign-off command proves equal is drawn again, so every draw holds 30 and
20. The limits ask for 26 of 30 and 14 of 20.

===========  =======  ===============  ===============  ==============  ==============  ==================
level        draw     all, before      control, before  all, run 10m    control,        survivors in run
                                                                        run 10m         10m
===========  =======  ===============  ===============  ==============  ==============  ==================
frl_chan     release  30 of 30 (29)    20 of 20         30 of 30 (29)   20 of 20        none
frl_chan     11       24 of 30 (23)    16 of 20         26 of 30 (25)   18 of 20        15, 16, 22, 23;
                                                                                        97, 107
frl_chan     12       25 of 30         18 of 20 (17)    27 of 30        18 of 20 (17)   7, 21, 25; 96, 107
frl_chan     13       28 of 30 (27)    19 of 20         29 of 30 (28)   20 of 20        4
frl_cluster  release  29 of 30         19 of 20         29 of 30        20 of 20        5
frl_cluster  11       26 of 30         17 of 20         26 of 30        18 of 20 (17)   2, 12, 18, 23;
                                                                                        99, 100
frl_cluster  12       25 of 30         17 of 20         27 of 30        19 of 20        2, 13, 15; 91
frl_cluster  13       21 of 30         18 of 20         26 of 30        18 of 20        4, 11, 14, 22;
                                                                                        99, 101
===========  =======  ===============  ===============  ==============  ==============  ==================

Every draw now meets both limits. The partition's draw 11 meets the first
only with the memory fault runs (25 of 30 by the design's own runs), and
the top's draw 11 meets the second with ``fec_count`` (17 of 20 without
it). The top's release draw holds a new mutant 5, in ``u_chan2``'s
blanking multiplier, since the RTL changed elsewhere between the two draws.
The sign-off command puts a partition mutant into the partition's module,
so in the partition's draws all four channels carry it, and in the top's
draws one channel does. RTL assertions take no part in the mutant check,
since the command reads the RTL without them, so every check below sits at
the bench's ports.

Checks added for the partition
""""""""""""""""""""""""""""""

Each check below runs inside one of the design's own runs. Each was seen to
fail on the mutant named, in that draw's own run, with the line shown, and
every run passes without a mutant.

==========  ==============================  ====================================  ==============================================
run         check                           mutant caught (draw, number)          what the run printed
==========  ==============================  ====================================  ==============================================
route       reads of ``ID`` of 5 and 7      ``cmd_start`` takes a frame of any    ``a 5-byte frame for hop 1 gave a frame of 6
            bytes at hop 1 are discarded    length (11, 2)                        bytes``
route       the eight addresses one bit     bit 7 of the address left out of the  ``read of hop 1 address 9f value 00000000
            away from ``ID`` answer         ``ID`` decode (11, 19)                gave status 0, expected 3``
            status 3 at hop 1
route       a response waits for an op      the command state leaves              ``1 frames left the ring after a read and a
            ``00`` frame that passes the    ``CMD_SEND`` before the response      passing frame, expected 2``
            node, and leaves the ring       has started (12, 23)
            after it
overflow    writing ones to channel 0's     no clear of ``EVENTS`` by a write     ``channel 0: EVENTS 0c after clearing every
            ``EVENTS`` clears it            (11, 95)                              bit``
overflow    channel 2's blank target of     bit 10 of ``owed`` held at 0 (11,     ``channel 2: 7 blanking groups after output
            1,031 groups, from 4,260        106)                                  line 0, the blank target is 1031``
            blanking groups at a scale of
            62/256
core_reset  a status read of channel 0      ``snapshot_ack`` reset to 1 (13,      ``channel 0: status read met by a core reset
            met by a core reset one ring    104)                                  before its snapshot answered c0 with
            edge before its node acts is                                          00010000``
            refused with status 1
ring_reset  a core write and a status read  the ring reset pin inverted in test   ``no response to write of hop 1 address 02``
            of channel 0 in test mode, and  mode (12, 15)
            a ring reset pulse on the pin
            that returns channel 0's and
            the top's sets to their reset
            values
ring_reset  the same                        the core reset pin stuck asserted in  ``write of hop 1 address 02 value 00000120
                                            test mode (13, 14)                    gave status 1, expected 0``
==========  ==============================  ====================================  ==============================================

The response check sends the op ``00`` frame one idle ring cycle after the
read, so that channel 0's node is ready to answer while the frame passes
it. The test mode check sets ``test_mode``, with ``scan_en`` at 0, for a few
ring commands at the start of the ring_reset run, before any link sends.
The core reset of the status read check falls 1 ns after the ninth rising
``ring_clk`` edge from the read's first byte, one edge before the node acts
on the read (see Ring reset timing in the specification). The node then
still sees the core ready and requests the snapshot, which the core, already
in reset, never takes.

Proved equal in the partition
"""""""""""""""""""""""""""""

Both controller mutants were proved with the equivalence tool on the
``mbist`` module alone, with every input of the module free. A copy of the
RTL outside the repository holds the one change, the tool's synthesis maps
that copy, and the tool proves the netlist against the reference of the
unchanged RTL with registers free (mode replace). Both proofs ended with
exit 0 and the checker's certificate accepted. The same flow on a copy whose
compare takes the expected bit inverted alone ended with exit 1. The first
mutant below is survivor 2 of the top's draw 11, in ``u_chan0``'s controller.

============  =====================================  ===========================  ==========================================
draw, number  mutant                                 proof                        why no output changes
============  =====================================  ===========================  ==========================================
top 11, 2     ``read_expect`` inverted               from any power-up state      both readers, the expected bit and the
                                                                                  background kept for the compare, take it
                                                                                  inverted, and the two cancel in
                                                                                  ``compare_word``
12, 107       ``last_address`` held at 1 in the      after one clock of ``rst``   ``draining`` is set through the whole
              drain's start                                                       last element while ``active`` already
                                                                                  holds the port select and blocks a
                                                                                  start, and the drain counter stays at 0
                                                                                  until the last address
============  =====================================  ===========================  ==========================================

Open in the partition
"""""""""""""""""""""

These survivors have no check and no proof. Each is listed with what it
changes.

============  ============================  ==============================================================
draw, number  mutant                        what it changes and why it stays open
============  ============================  ==============================================================
11, 15        ``u_core_reset.meta``         The partition leaves a core reset one clock edge early, so each
              without reset                 channel restarts one cycle early. The specification fixes no
                                            restart cycle, and the bench holds none.
11, 16        clock inverted at the clock   Slot 0 or 1 of the packet store is written at the falling
              gate of a packet slot (and    edge, half a cycle early. A slot is never read while it is
              12, 7)                        written, so no output changes in simulation. The equivalence
                                            tool compares registers tick by tick and was not tried on a
                                            register moved to the other edge.
11, 22        ``cfg_req`` inverted          Outside a handshake the request toggles every ring cycle, and
                                            the core loads the same set again each time. Only the cycle at
                                            which a written set takes effect can move, within the write's
                                            response, and the specification leaves that cycle open.
12, 21        handshake restarted from      The handshake runs without a pause and the core reloads the
              ``CROSS_IDLE`` always         same set. The same reason applies.
12, 25        ``snapshot_taken`` on the     The node drops its request after one ring cycle and adds the
              acknowledge inverted          core's events in every cycle of the wait, so answers and
                                            ``EVENTS`` stay the same while the core's acknowledge spans a
                                            ring edge, as it does at the stated clocks. It crosses two
                                            clocks, which the equivalence tool does not judge.
11, 23        ``chan_clear`` left out of    ``chan_clear`` rises two or more cycles after ``enable`` fell,
              the separator's clear         and by then ``!enable`` has idled the separator. The
                                            equivalence tool on the whole partition, after a reset of four
                                            ticks, ran out of its 900 s budget (exit 2), so this is no
                                            proof.
11, 97        ``starved`` held at 0         The scheduler's assertion that the staging queue feeds every
                                            video packet to its end says that ``starved`` never rises in
                                            any run. Not proved.
11, 107       parity latched at a start     A start word never ends a block, because a start follows word
              word                          0, 510 or 680. The equivalence tool on ``sb_build`` alone,
                                            after one clock of ``rst``, found no relation in its search
                                            share of 416 s (exit 2), so this is no proof.
12, 96        ``measuring`` held at 1       ``IN_BLANK`` is taken again at each later video header of a
                                            line, counting the gap and island groups inside the line. The
                                            profiles put at most one gap inside a line, at a superblock
                                            end, and no run reads ``IN_BLANK`` after it. The check is not
                                            written yet.
13, 4         ``accept`` held at 1 in       The staging queue offers one entry less. No run fills the
              ``claimed``                   queue to its last entry while the output waits on it.
============  ============================  ==============================================================

Note that RTL assertions take no part in the mutant check, because the
sign-off command reads the RTL without them. A survivor that an assertion
describes, such as ``starved`` above, is caught only by a run that shows it
at the ports.

Checks added for the top
""""""""""""""""""""""""

Three checks of the bench were added for the top's survivors. All three
sit at the ports, because the mutant check simulates the RTL without its
assertions, so an assertion in the RTL catches no mutant.

``ring_reset``, test mode
  After the traffic the run sets ``test_mode``, where each reset
  synchronizer passes its pin straight through. Every core and node must
  answer while both pins are high. After a ring reset pulse of one ring
  cycle, channels 1 to 3 must read their reset values (channel 0 and the
  top are checked in the same way before the traffic). While ``rst_n`` is
  low, the top and every channel must refuse a status read, and channels 1
  to 3 a core write, with status 1. Both must be answered with status 0
  once the pin is high again.

``fec``, late corrector
  The run ends with six superblocks on every link whose blocks are all
  flagged, sent 7 words in every 8 cycles. That is faster than the link
  rate, so the corrector, which takes a block at most every 40 cycles,
  falls further behind with every block until blocks reach their read-out
  before their outcome. Legal input never does this. Each link carries gap
  groups and one line of three groups per block, which a channel takes at
  that rate, with the errors in the line's middle group: two in every
  codeword in even superblocks and one in odd ones, at the same place, and
  the line moves from block to block. Every channel moves to another link.
  The run checks that every block is counted once in ``FEC_COUNT``, that
  some are late on every link, that the overrun event is raised on every
  link, that every line of a block counted unrepaired arrives exactly as
  received and every other line corrected, and that the number of lines
  left as received equals the link's count of late blocks. The link starts
  are chosen so that the corrector has written part or all of a late
  block's table when its read-out starts (links 0 to 2), which is the case
  that a wrongly applied table shows in. Channel 1 runs with ``PACE`` 0, so
  that catch-up is called for at every occupancy, and a ``BLANK_SCALE`` of
  1023/256. Each of its output lines must then follow the one before with
  at most 40 blanking groups more than link 0 left between the two lines,
  where the owed blanking would be about four times that.

``fec_count``, extra bench
  Over 1,024 repaired blocks on every link (257 superblocks, every block
  with one error in each codeword, about 200,000 cycles), read back in
  ``FEC_COUNT``. The design's bench already holds twelve runs and this run
  is too long for it, so it runs as an extra bench, which counts for the
  mutant check but not at a release.

The link source gained three settings for these runs: a word pattern
(``cycle_group``, one idle cycle in each group, three by default), an
error in each codeword of every block (``flag_blocks``), and a profile
that repeats past its last superblock.

Survivors of the top and their treatment
""""""""""""""""""""""""""""""""""""""""

Numbers are those of each draw's own ``mutants.csv``.

=========  ======  ===========================================================  =============================
draw       number  mutant                                                       treatment
=========  ======  ===========================================================  =============================
release    6       ``cfg_core`` top, bit 14 of ``sticky`` never set (overrun    caught: ``fec``, late
                   event of link 2)                                             corrector
release    107     ``u_fe2.u_release.apply`` never loaded, so a table is        caught: ``fec``, late
                   applied to a block released before its outcome               corrector
release    27      ``u_chan3.u_ring_reset`` pin term stuck at 1 (survived in    caught before these checks
                   releases 1.0 and 1.1)                                        (``ring_reset``, test mode of
                                                                                channel 0 and the top)
11         94      ``u_fe1`` repaired count, bit 10 of the increment stuck at   caught: ``fec_count``
                   0
11         2       ``u_chan0.u_mbist.read_expect`` inverted                     proved equal (below)
12         14      ``u_xbar`` channel 2 never leaves its link                   caught: ``fec``, late
                                                                                corrector
12         28      ``u_chan2.u_core_reset`` pin term stuck at 1                 caught: ``ring_reset``
12         98      ``u_fe1`` repaired count, bit 4 of the increment stuck at 0  caught: ``fec``, late
                                                                                corrector, and ``fec_count``
12         101     ``u_fe3`` ``fixed`` not cleared when a block arrives         caught: ``fec``, late
                                                                                corrector (channel 0)
13         5       ``u_chan2`` node answers a refused core write in core        caught: ``ring_reset``
                   reset with status 0
13         8       ``u_fe0`` table entry 6 of slot 3 always valid               caught: ``fec``, late
                                                                                corrector
13         18      ``u_chan1.u_core_reset`` test mode choice inverted           caught: ``ring_reset``
13         10      root search, codeword 1, one ``highest`` constant with bit   caught: ``fec``, late
                   1 inverted                                                   corrector
13         4       ``u_fe3`` start group's ``sop`` taken from the wrong queue   open (below)
                   entry
13         22      ``u_xbar`` channel 3 ``connected`` not reset                 open (below)
13         25      ``u_chan1.u_pace`` never calls for catch-up                  caught: ``fec``, late
                                                                                corrector (channel 1)
=========  ======  ===========================================================  =============================

Survivors in the partition's modules drawn at the top, other than draw
13's mutant 25, have no check yet, and they belong to the partition's
checks. They are: draw 11, ``blank`` ``measuring`` stuck at 1 (12),
``chan_clear`` of ``u_chan3`` (18), the occupancy of ``u_chan1`` (23),
``sep`` ``data_group`` and ``framed`` (99, 100); draw 12, ``line_buf``
clear of ``u_chan2`` (2), ``blank`` ``product_low`` bit 4 of ``u_chan0``
(13), ``sep`` ``data_group`` of ``u_chan2`` (15), ``sep`` ``framed`` of
``u_chan3`` (91); draw 13, ``line_buf`` ``last_ends_line`` of ``u_chan3``
(11), ``sched`` ``video_room`` bit 5 of ``u_chan0`` (14), ``cfg_core``
``load`` of ``u_chan3`` (99, control) and ``line_buf`` ``write_valid`` of
``u_chan3`` (101, control). Most of them sit on channels 1 to 3, which the
partition's own checks, written for channel 0, do not reach.

Proof of draw 11's mutant 2
"""""""""""""""""""""""""""

Inverting ``read_expect`` inverts both the expected bit of the compare
(``compare_expect``) and the background that is taken back out of the
write data register (``compare_background``), and the two inversions
cancel in ``compare_word``. The equivalence tool proves it: a copy of
``mbist`` (``W`` = 64) with both readers of ``read_expect`` inverted was
synthesized, and the tool, in its mode ``replace`` with registers free,
proved the netlist equal to the reference written from the unchanged RTL
(exit 0). A copy that inverts only ``compare_expect`` gives exit 1, so the
proof does see a real difference. The mutant is equal to the design under
every input.

Open at the top
"""""""""""""""

Draw 13's mutant 4 changes only the ``sop`` of a start group that is
queued behind groups of the block before it. That happens only when block
0's read-out follows block 3's at once, which needs words faster than
about 0.99 of every cycle. At such a rate a block's write also reaches a
slot that is still being read out, which an assertion in ``fe_release``
forbids. At the link rate, two words every three cycles, the queue is
empty when the start group is formed. This rests on reading the RTL. The
equivalence tool cannot hold the inputs to a rate, so no proof was run,
and the mutant stays open.

Draw 13's mutant 22 leaves the crossbar's ``connected`` of channel 3
without its reset. In the functional mode ``rst`` lasts at least two
cycles, and while it is high every front end is out of lock,
so the channel still leaves its link in the first cycles of the reset, as
long as the route does not name link 0. If it does, the channel stays on
link 0, which releases nothing before its first start group after a reset,
so the channel sees the same groups as the design. The equivalence tool
was run on the top with a synthesized copy that holds this mutant
(``tools/equivalence.sh`` with the copy's netlist and stages) and gave no
answer within its budget (exit 2, 760 s), which is not a proof. The
mutant stays open.

Not checked by the late corrector phase
"""""""""""""""""""""""""""""""""""""""

The late corrector phase depends on the corrector's schedule of one block
every 40 cycles. A change of that schedule moves which blocks are late and
how much of their tables is written, and the link starts would then have
to be chosen again to keep a partly written table in the run. The phase
runs only at 7 words in 8 cycles, and link 3's data is checked from its
second superblock on. On copies of the RTL in which one position of the
root search's ``highest`` of codeword 1 is changed as draw 13's mutant 10
changes it, the phase fails for 15 of the 16 positions. It passes for
position 0, which is never the higher of two roots in a round. In
``ring_reset``, ``test_mode`` is changed between two clock edges while
both clocks run, which a tester would not do.

Synthesis warnings
------------------

Synthesis of the partition and of the top on the sources of run 10   a gives
three warnings, whose messages stand in ``tools/README.rst``. Each   is shown
unreachable or harmless, or mended with the warning as the reason.

=====================  ============================================  ==============
level                  warning                                       treatment
=====================  ============================================  ==============
partition              the read of ``entries`` in ``stage_q`` can    unreachable
                       pass the last of its 30 entries
top                    a second definition of ``frl_chan``, whose    mended
                       timing view takes the place of its RTL
top                    the flow mode's 18 ps hold uncertainty on     harmless
                       the FEC buffers' clock pins applies to
                       every clock there
=====================  ============================================  ==============

The staging queue's head and tail wrap at ``LAST``, so the read never
passes the last entry. An assertion in ``stage_q`` checks in every cycle
that both stay at or below it, and every bench run reaches it. In a copy
whose head wraps at 31 instead, every bench run fails on that assertion.

The top's synthesis no longer reads the partition's RTL (``TOP_FILES`` in
the Makefile), since the partition's timing view stands in its place.

Only ``clk`` reaches the FEC buffers' clock pins, so the hold uncertainty
applies to the one clock that it is meant for. Synthesis repairs no hold,
and the layout's hold repair reads the line as intended.

Clock gates of release 1.2
--------------------------

Release 1.2's gates are inferred by synthesis, and the RTL changes only
where three register groups got an enable, so the held bench's runs and
draws stand. You check the gates in four places:

========================================  ==============================================
check                                     what it shows
========================================  ==============================================
gate-level runs of the sign-off           every run passes on the synthesized and the
                                          routed netlist, the ring reset run's checks
                                          in test mode included
equivalence (``tools/equivalence.sh``)    each netlist equals the RTL with the
                                          synthesis hints, ``scan_en`` and
                                          ``test_mode`` at 0
scan shift (``scripts/scan_shift.py``)    every chain shifts through the gated
                                          registers with ``scan_en`` at 1
flat timing                               every register behind a gate has a clock in
                                          both modes, and each gate's enable is timed
========================================  ==============================================

Each was seen to fail once on a bad input. With the test enables on
``test_mode`` (run 12b), the ring reset run failed on the routed partition
from every start, because a gate held open by ``test_mode`` lets registers
without a hold multiplexer load in every cycle. With one inferred gate's
enable tied to 0 in a copy of the partition's netlist, the equivalence
proof exits 1 (not equivalent) after 28 s. With one gate's test enable
tied to 0 in a copy of the routed partition, the scan shift fails two of
the four chains, with 115 and 133 of 256 bits wrong. The flat timing fails
with ``--keep-test-enable`` (Project sign-off scripts, Clock gates in the
shift mode).

The three enables written into the RTL were run on the held bench before
layout: the front end's mask, which loads only while a correction is in it
or arriving and so keeps its values, the corrected word, which loads only
when a read returns, and the memory test's write data, which loads only
while the test runs. The last two change values only in cycles that no
output reads.

Not checked
-----------

The bench does not check the gap positions of the output, or the scan
chains, which the scan shift simulation covers. Legal input never makes the corrector late, so the
corrector overrun event and the release of a block whose corrections are
still being written are reached only by the ``fec`` run's input above the
link rate. March C- is shown to find one
fault of each kind per macro size, not every fault of every macro, and a
coupling between two cells of one word whose forced value matches the
written word escapes it in release 1.0. The state kind of coupling has no
fault model in the models of release 1.0 and was not run with them. With the
patches of release 1.1, the sweep tries one word of each macro, and only
idempotent and state couplings. The models still have no coupling that the
victim's own write overrides, no linked faults, and no coupling set off by a
read. The bench does not read the macros' contents after done, and the run
length is checked only in the Verilator build of ``tests/run_bench.sh``.
The ring reset check holds every node to the edge where it enters the reset
and to the first ring cycle after it, with the ring idle. It does not cover
a reset that meets a frame being forwarded.

Other checks
------------

=============================  ==================================================
script                         check
=============================  ==================================================
``tools/reset_xcheck.sh``      no control output of the top is unknown after
                               reset, in the four-state simulator
``tools/equivalence.sh``       a placed or stitched netlist equals the RTL
``scripts/scan_shift.py``      a pattern shifts through every chain of a level
=============================  ==================================================
