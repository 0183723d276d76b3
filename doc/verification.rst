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

============  ==============================================================
run           what it covers
============  ==============================================================
workload      the power virus at 4 x 12 Gbps in and 4 x 10 Gbps out, the
              neighbour bus inverted every cycle,
              ``FIGURE sustained_groups_per_kcycle``, and the port rates,
              SRAM duty and bus toggles described below
rates         every output rate on 3 and 4 lanes, with a lane change in
              mid-traffic taking effect at the next output superblock
fec           every block of all four links flagged for eight block periods,
              errors in the last words, unrepairable blocks, ``FEC_COUNT``,
              then correction off (``FEC_CTRL`` 0) with the ``fecoff``
              profile: flagged blocks delivered as received, counted as
              unrepaired, the unrepaired-block and unrepaired-group events
              and no overrun,
              then at every node a status read cancelled by a ring reset
              whose first edge is the one where the node acts on it (see
              Ring reset timing in the specification), the node's ID read
              from the first ring cycle after each reset, and the cores'
              unrepaired-block events read back after all five resets
route         route changes between live links and away from an unplugged
              one, a channel disabled and re-enabled in mid-traffic, refused
              ``CHAN_MODE`` writes, hop counts and frames of other lengths
core_reset    a core reset alone after odd and even numbers of writes, writes
              and status reads refused during it, resets started at stepped
              points of a read and a write (a status read answered as done
              must carry the running channel's status), the first cycle
              after the reset
ring_reset    a ring reset alone in mid-traffic, a frame started in its first
              ring cycle left unanswered, and the retry
slow          format 3 at 3 x 8 Gbps and 4K120 at 4 x 8 Gbps over several
              lines, refused 4K120 at 3 x 6, ``IN_BLANK`` and ``LINE_COUNT``
              read while lines arrive
lock          all four links losing lock within 3 cycles, read back through
              the ring, and relock
bist          March C- on all 20 macros, every register written and read
              back, the write response's latency
overflow      overflow at 3 x 3 Gbps with whole lines lost, an unrepairable
              header, catch-up at the high-water mark, and a blank target of
              515 groups from 4,260 blanking groups at a scale of 31/256
flood         8,200 lines read back in ``LINE_COUNT`` at 4 x 10 Gbps, then
              at 4 x 6 Gbps a flood of islands that overflows the packet
              store and keeps it from running empty for a whole output
              superblock, so that 55 islands fill it and the 7 groups left
              carry none, the first four islands of the flood kept, and the
              packet overflow event clear before the flood. Channel 3 sends
              the lines at 4 x 6 Gbps, so its line-end queue overflows:
              line ends dropped but never the first eight, the video of
              joined lines delivered in order, the line-end queue event,
              and ``LINE_COUNT`` counting only the recorded lines
bist_fault    March C- at every node with a fault placed in one SRAM model,
              which alone must fail (see Memory fault runs)
============  ==============================================================

The eleven functional runs take about 25 s together in Verilator (24.9 s in one run
of ``tests/run_bench.sh``, the workload 2.3 s of it). The workload, fec and
flood runs also pass in the four-state simulator with seed 1, where the
virus window opens 90 ns later and channel 3 drops 1,045 line ends rather
than 1,140. The other runs were not repeated there. In the mutant checks
the bench catches 30 of 30 and 20 of 20 mutants of the partition and 28 of
30 and 19 of 20 of the top. Those mutant figures were taken before the
checks of correction off, the line-end queue and the power virus were
added, and have not been taken again. The three survivors of the top fall
in the two gaps named below: two need a late corrector (a lost overrun
event of link 2, and corrections applied to a block released before its
outcome), and one delays a channel node's ring reset by one ring cycle.

What the bench does not check: BIST fault detection (no fault can be
injected from the ports), the gap positions of the output, and the scan
chains, which the scan shift simulation covers. Legal input never makes the
corrector late, so the corrector overrun event and the release of a block
whose corrections are still being written are not reached either. The ring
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
march patterns in section 8.4.2. The controller writes only all-zero and
all-one words, so a coupling between two cells of one word escapes where the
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
known. Both stay listed.

In the release run 9r of release 1.1, on the patched RTL, the bench caught
30 of 30 and 20 of 20 mutants of the partition with the memory fault runs,
29 of 30 by the functional runs alone, and 28 of 30 and 19 of 20 of the
top. The top's survivors are 6, 27 and 107, as in release 1.0.

Three more draws of the partition (``--seed`` 11, 12 and 13) and one of the
top (11) ran on the release build of run 9r for review, each with the
memory fault runs:

=============  ======  ================  ================  ==============  ===================
level          seed    all               control           controller      survivors
                                                           mutants caught
=============  ======  ================  ================  ==============  ===================
frl_chan       11      24 of 30 (80%)    16 of 20 (80%)    5 of 5          10
frl_chan       12      25 of 30 (83%)    18 of 20 (90%)    5 of 6          7
frl_chan       13      28 of 30 (93%)    19 of 20 (95%)    5 of 5          3
frl_cluster    11      26 of 30 (87%)    17 of 20 (85%)    3 of 4          7
=============  ======  ================  ================  ==============  ===================

Two of the partition's draws fall below the 85% that the limits ask of the
release draw. Their survivors lie in release 1.0's logic: the ring node's
command decoder and its crossing handshake (``cfg_node``), the reset
synchronizers' test path, the packet store's clock gates, and the
scheduler, separator, blanking and superblock builder. No test has been
written for them yet, and they stay listed here. Two of the controller's
mutants survived, and by reading the RTL neither can change an output,
though neither was proved: inverting ``read_expect`` inverts both the
compare's expected bit and the background register that is taken from it,
which cancel in ``compare_word``; and holding ``last_address`` at 1 in the
drain's start sets ``draining`` during the last element, while the
controller is active and the drain counter is held at 0, so the drain
still starts at the last address.

Mutant 27 of the release runs 7s and 8r survives too. It holds the pin
term of the ring reset synchroniser's test-mode choice (``pin_reset`` in
``reset_sync``) at 0, so that in test mode the ring reset pin no longer
resets the partition's ring registers. The bench runs in the functional
mode only, with ``test_mode`` at 0, where that term is not selected. A run
that sets ``test_mode`` and checks the ring reset through the pin would
catch it; it has not been written, and the mutant stays listed.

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

Not checked
-----------

The bench does not check the gap positions of the output, or the scan
chains, which the scan shift simulation covers. Legal input never makes the corrector late, so the
corrector overrun event and the release of a block whose corrections are
still being written are not reached either. March C- is shown to find one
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
