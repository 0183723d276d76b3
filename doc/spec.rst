FRL repeater cluster specification
==================================

The cluster takes up to four HDMI 2.1 FRL input links of four lanes at
12 Gbps and re-encodes each one for a sink that accepts fewer lanes or a
lower rate. Four clusters drive the 16 outputs of the matrix switch. The
top level ``frl_cluster`` decodes and repairs the four links and routes them
through a 4x4 crossbar to four copies of the channel partition ``frl_chan``,
which rebuild the stream at the output rate.

This document defines what the cluster does. The floorplan, clocking and
sizes are in the plan, the ports and registers in the interface document,
and the reference model (``model/frl_model.py``) follows this text bit for bit.

Rates
-----

One core cycle of ``clk`` is 1 ns. A lane at ``R`` Gbps carries ``R`` bits
a cycle, and one lane symbol is 18 bits, so a 12 Gbps lane delivers a
symbol on two of every three cycles. The four lanes of an input link arrive
together as one 72-bit word. An input port may carry a word in any cycle,
but never more than two words in any three consecutive cycles.

======================  ================================================
quantity                value
======================  ================================================
input words a cycle     2/3 (4 x 12 Gbps)
superblock              1 start word + 510 data words, 766.5 cycles
channel input rate      511 groups in 766.5 cycles, 666.7 per 1,000
output characters       ``n * R / 18`` a cycle on ``n`` lanes at ``R`` Gbps
======================  ================================================

Lane coding
-----------

A lane symbol is 18 bits, ``{ctl[1:0], char[15:0]}``:

=========  ==================================================
``ctl``    meaning
=========  ==================================================
``01``     data character, ``char`` scrambled
``10``     control character; only the start character
           ``16'hB5A3`` is defined
``00/11``  coding error
=========  ==================================================

Lane ``k`` of a link occupies bits ``[18k+17:18k]`` of the 72-bit word. A
start word carries the start character with ``ctl = 10`` on every active
lane. Characters of a superblock are dealt to the lanes in turn: data
character ``c`` (counted from 0 after the start word) travels on lane
``c mod n`` of data word ``c / n``, where ``n`` is the number of lanes (4 at
the input, 3 or 4 at the output). With three lanes, bits ``[71:54]`` of an
output word are zero.

Inside the cluster four characters form a 64-bit group, with character ``i``
in bits ``[16i+15:16i]``. An input data word gives one group, lane ``k``
becoming character ``k``.

Scrambler
~~~~~~~~~

Each lane has its own 16-bit scrambler with the polynomial
x^16 + x^5 + x^4 + x^3 + 1. A start character sets the lane's state to its
seed, ``16'hFFFF - k`` for lane ``k``, and is not scrambled itself. Each
data character is combined with 16 key bits, bit 0 first. For bit ``i``,
the key bit is ``s[15]``, the character bit becomes ``d[i] ^ s[15]``, and
the state then shifts as ``s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]}``. The
same operation descrambles. Parity is computed on characters before
scrambling.

Framing
-------

A superblock is one start word followed by 2,040 data characters, which
form four character blocks of 510 characters. In each block, positions 0
to 501 are payload characters and positions 502 to 509 are parity
characters. At the input the block boundaries fall inside words: blocks 1
and 3 begin at character 2 of a group.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

Each block holds four interleaved RS(255,251) codewords over GF(2^8), field
polynomial x^8 + x^4 + x^3 + x^2 + 1 (``0x11D``), with alpha = 2. The
character at block position ``p`` gives byte ``2p`` (its bits ``[15:8]``)
and byte ``2p+1`` (bits ``[7:0]``). Byte ``b`` of the block, for ``b`` from
0 to 1019, belongs to codeword ``j = b mod 4`` as its symbol ``m = b / 4``,
and symbol ``m`` is the coefficient of x^(254-m). Symbols 0 to 250 are
payload, symbols 251 to 254 parity.

The generator is ``g(x) = (x + 1)(x + a)(x + a^2)(x + a^3) = x^4 + 0x0F x^3
+ 0x36 x^2 + 0x78 x + 0x40``, and the parity is the remainder of
``payload(x) * x^4`` divided by ``g(x)``, highest coefficient first. The
syndromes of a codeword are ``S_i = c(a^i)`` for ``i`` from 0 to 3.

Decoding rule
~~~~~~~~~~~~~

The decoding of one codeword is defined as follows, so that the model and
the RTL agree on every received block, including those beyond repair.

1. All four syndromes zero: no error.
2. ``D = S1^2 + S0 S2``. If ``D = 0``, one error is assumed. It is
   correctable when ``S0`` and ``S1`` are non-zero, ``X = S1/S0`` satisfies
   ``S2 = S1 X`` and ``S3 = S2 X``. The error lies at ``X = a^p`` with value
   ``S0``.
3. If ``D`` is non-zero, ``s1 = (S1 S2 + S0 S3)/D`` and ``s2 = (S1 S3 +
   S2^2)/D``. The roots of ``z^2 + s1 z + s2`` are searched among ``a^p`` for
   ``p`` from 0 to 254. With exactly two roots ``X1`` and ``X2``, the values
   are ``Y1 = (S1 + S0 X2)/(X1 + X2)`` and ``Y2 = S0 + Y1``. Otherwise the
   codeword cannot be repaired.

An error at ``a^p`` lies in symbol ``m = 254 - p`` of the codeword, so in
block byte ``b = 4m + j``. A block is repaired when every codeword is free
of errors or correctable, and each correction is an XOR of the value into
that byte. If any codeword cannot be repaired, the whole block is released
as received and marked unrepaired.

Packets
-------

Once start and parity characters are taken away, a superblock holds 2,008
payload characters, which are 502 payload groups. The source fills them
with packets made of whole payload groups. The first character of a packet
is its header:

===========  ======  ==========================================================
bits         field   meaning
===========  ======  ==========================================================
``[15:14]``  kind    ``00`` gap, ``01`` video, ``10`` data island, ``11`` gap
``[13]``     end     video: the packet ends an active line
``[8:0]``    length  video: payload groups that follow, 1 to 501
===========  ======  ==========================================================

Header bits outside the fields of the table and characters 1 to 3 of a
header group are 0 when sent and ignored when received (an island header
is ``16'h8000``, and a gap group is all zero). A gap group is a header
group of kind ``00`` or ``11`` and has no payload. A data-island packet has
a fixed payload of 8 groups. A video header with length 0 counts as a gap
group. Packets never cross a superblock start: a receiver restarts its
parser at every start word, and a packet cut short there ends at the cut.
The video groups received before a cut are kept, the line end of a cut
video packet is lost, and a cut data island is discarded.

Video formats and legal pairs
-----------------------------

A channel is configured with a video format and an output rate. The format
gives the active video of one line in groups (``A``) and the line period in
cycles (``T``).

=====  ======================  ========  ========
code   format                  ``A``     ``T``
=====  ======================  ========  ========
0      1920x1080p60, 24 bpp    720       14,815
1      3840x2160p60, 24 bpp    1,440     7,407
2      3840x2160p120, 24 bpp   1,440     3,704
3      3840x2160p60, 30 bpp    1,800     7,407
=====  ======================  ========  ========

An output of ``n`` lanes at ``R`` Gbps carries ``C = 502 n R / (18 (n +
2040))`` payload groups a cycle, and the input ``C_in = 502 / 766.5``. A pair
is legal when both of these hold:

* the line buffer holds the line: ``A - C A / C_in <= 960``, which keeps 64
  groups of the 1,024 for the staging queue and header slack;
* the output keeps up over a line period: ``A + 9 + H <= C T``, where 9 is
  one data island with its header and ``H = ceil(A/255) + ceil(C T / 502) +
  1`` bounds the video headers.

The second rule refuses 4K120 at 3 x 6 Gbps: a line arrives in 2,200 cycles
and fits, but the output drains only 910 groups in the 3,704-cycle period,
so the second line would start with 514 groups still stored.

The legal pairs (``Y``) are:

=====  ====  ====  ====  =====  ====  ====  ====  =====
code   3x3   3x6   3x8   3x10   4x3   4x6   4x8   4x10
=====  ====  ====  ====  =====  ====  ====  ====  =====
0      Y     Y     Y     Y      Y     Y     Y     Y
1      .     Y     Y     Y      .     Y     Y     Y
2      .     .     .     Y      .     .     Y     Y
3      .     .     Y     Y      .     Y     Y     Y
=====  ====  ====  ====  =====  ====  ====  ====  =====

A write of ``CHAN_MODE`` with a pair outside this table, or a format code
above 3, is refused and leaves the register unchanged.

Top level
---------

Front end
~~~~~~~~~

Each front end ``fe`` decodes one input link. It registers the port,
decodes the four lane symbols and keeps superblock lock:

* Unlocked, it waits for a start word and locks on it.
* Locked, it takes 510 data words, then expects a start word. Any other
  word there drops lock and raises the lock-lost event, and lock is lost
  nowhere else. The superblock just received is complete and is still
  released whole. The front end is then unlocked and waits for the next
  start word.
* A symbol with ``ctl`` other than ``01`` in a data position raises the
  coding-error event. Its 16 character bits are used as a data character.

Data characters are descrambled and written into the link's FEC buffer.
Block ``b`` of a superblock goes to slot ``b`` of the buffer, word aligned:
slot word ``w`` holds block characters ``8w`` to ``8w+7``, character ``i``
of the word in bits ``[16i+15:16i]``, so block byte ``b`` sits in byte lane
``(b mod 16) xor 1`` of word ``b / 16``. The last word of a slot holds 6
characters. While the block arrives, the front end computes its 16
syndromes. When its last character has arrived, a block with any non-zero
syndrome is flagged and queued for the corrector.

Release
~~~~~~~

Each block is read out of its slot in order, starting 256 cycles after its
last character was received, or when the previous block's read-out ends if
that is later. The read-out is preceded, for block 0, by a rebuilt start
group (four start characters). The released groups keep the input's
grouping, so the two characters at the end of blocks 0 and 2 leave in one
group with the first two characters of the next block. Each released group
carries two sideband bits: ``sop`` on the start group, and ``unrep`` when
any of its characters belongs to an unrepaired block.

The read-out applies the block's corrections to each word as it leaves the
macro. If the corrector has not finished the block when its read-out starts,
the block is released as received, marked unrepaired, and the corrector
overrun event is raised. With legal input the corrector always finishes in
time, so the event marks a fault.

When correction is off (``FEC_CTRL``), flagged blocks are not given to the
corrector. They are released as received and marked unrepaired, and each
counts as an unrepaired block in ``FEC_COUNT`` and raises the unrepaired-block
event, never the overrun event. The setting is taken when the block's last
character arrives, so a block that was already queued for the corrector is
still corrected after correction is turned off.

A block that is not received completely is never released. If block 0 or 2
is released and the next block never completes, its last two characters are
dropped.

Corrector
~~~~~~~~~

One corrector ``fec_corr`` serves the four front ends, taking flagged
blocks in turn when several wait. It accepts a new block at most every 45
cycles and finishes each block within 120 cycles of accepting it. It writes
at most 8 corrections into the table of that block's slot and then reports
the block repaired or unrepaired. With every block flagged on all four
links, 4 blocks arrive every 191.25 cycles and each is corrected within
3 x 45 + 120 = 255 cycles of its end, before its read-out starts.

Crossbar
~~~~~~~~

``XBAR_ROUTE`` gives each channel an enable bit and a link. A channel is
either disconnected, waiting for a link, or connected to a link:

* When the route of a connected channel changes, the channel stays on its
  old link until that link's next start group, which it does not receive.
  If the old link is not locked, the channel leaves it at once. A route
  written back to the old link before that start group leaves the channel
  connected.
* A waiting channel receives nothing until its new link releases a start
  group. It is connected from that group on. When the new link releases a
  start group in the cycle in which the channel leaves its old link, the
  channel takes it.
* A channel whose enable bit is 0 is disconnected at the old link's
  boundary in the same way, and then receives nothing.

So a channel always sees whole superblocks, apart from those cut by a loss
of lock.

Neighbour bus and output lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``nbr_xbar_in`` passes to ``nbr_xbar_out`` through exactly three registers,
three cycles pin to pin. The output lanes ``tx_c*`` are the channels'
``lane_out`` words, registered once more at the east end of the spine.

Channel partition
-----------------

Separation
~~~~~~~~~~

``sep`` counts characters from each start group, drops the start and parity
characters, and joins the remaining payload characters into payload groups.
It parses the packets and sends video groups to the line buffer, data
islands to the packet store, and counts the other groups as blanking. A
video packet with its end bit set marks the end of a line at its last
group. Blanking is measured as the number of non-video payload groups from
a line end to the next video header. Groups marked unrepaired are used as
they are and raise the unrepaired event.

Line buffer
~~~~~~~~~~~

``line_buf`` stores video groups in four ``sram_256x64`` banks as a circular
buffer of 1,024 groups. Group sequence number ``q`` lives in bank ``q mod 4``
at row ``(q / 4) mod 256``. A write goes to the bank of the write pointer.
When a write and a read need the same bank in one cycle, the write takes
the bank and the read is issued in the next cycle. When the buffer holds
1,024 groups, an arriving video group is dropped, the overflow event is
raised, and the pointers are unchanged. The end of each line is recorded as
the sequence number after its last group, in a queue of 8 entries. A line
end whose group was dropped is recorded on the last group written, unless
that group already ends a line. A line end arriving at a full queue is
dropped and raises its own event. Its line's video stays in the buffer and
leaves in one packet with the next line whose end was kept, so the output
joins the two lines. The lines received in ``LINE_COUNT`` count the line
ends that the queue recorded. A line end counts as sent when the output
starts the packet that ends the line, and the two counts agree once the
output has sent every queued line end. Line ends that a disable empties
from the queue are not counted as sent, and the counts then stay apart by
the lines lost.

Packet store
~~~~~~~~~~~~

``pkt_store`` holds up to four data-island packets of 8 groups in
flip-flops, in order of arrival. A packet is stored only when its last
group has arrived. The store is judged when the first group of a packet
arrives: a packet that meets four stored packets is dropped whole, even if
one of them leaves before its last group, and the packet overflow event is
raised with its last group. A packet cut at a superblock start is discarded
without that event.

Output schedule
~~~~~~~~~~~~~~~

``sched`` hands the output one payload group at a time and decides the next
one in exactly one cycle. It sends a packet's groups back to back. Between
packets it chooses in this order:

1. After a line end, blanking is owed: the blank target of ``blank``,
   taken when the output starts the packet that ends the line. Later
   changes of ``IN_BLANK`` or ``BLANK_SCALE`` do not change the blanking
   already owed. Each gap or data-island group sent pays one group. While
   blanking is owed and the pacing loop does not call for catch-up, no
   video is sent.
2. A stored data island, as a header and 8 groups, when at least 9 groups
   remain in the output superblock.
3. Video, when the pacing loop allows it, as one packet of ``L`` groups: all
   that is buffered up to and including the next line end, at most 255, and
   at most the groups left in the output superblock less one. Its end bit is
   set when it reaches the line end.
4. Otherwise a gap group.

``blank`` sets the blank target to the blanking measured on the input's
last line times ``BLANK_SCALE / 256``, rounded down and held at 65,535.
The measure (``IN_BLANK``) counts the non-video payload groups from a line
end to the next video header, island headers included, and holds the last
finished count.

Pacing loop
~~~~~~~~~~~

``pace`` reads the occupancy, the groups written to the line buffer and not
yet handed to the output, and whether a line end is buffered. Video is
allowed when the occupancy is at least the low-water mark of ``PACE`` or a
line end is buffered. Catch-up is called for when the occupancy is at least
the high-water mark. A pointer update reaches the decision that uses it in
at most 6 cycles.

Output framing
~~~~~~~~~~~~~~

``sb_build`` sends superblocks of one start word and 2,040 data characters
on 3 or 4 lanes, as at the input. The 502 payload groups of each superblock
come from ``sched``, character 0 first, and fill the payload positions of
its four blocks. Each block's parity is computed afresh, every data
character is scrambled, and each character is coded as an 18-bit symbol.

A rate generator paces the words: an accumulator adds ``R`` each cycle and a
word is sent in every cycle where the sum reaches 18, which then is taken
off. ``lane_out_valid`` marks those words, so a channel at 4 x 10 Gbps sends
5 words in 9 cycles. The accumulator starts from 0 when the output starts,
and keeps its remainder when a new rate takes effect.

When the channel is enabled, the output starts a superblock within a few
cycles, and its input is taken from the next start group. A new
rate or lane count takes effect at the next superblock start. When the
channel is disabled, its input is ignored at once, and its output ends the
current superblock and stops. Once the output has stopped, the buffers are
emptied and ``IN_BLANK`` is cleared.

Configuration ring
------------------

The configuration ring runs on ``ring_clk`` and is a chain of five nodes:
the top's node, then the nodes of ``u_chan0`` to ``u_chan3``. Each node
passes every frame it does not take to its output one ring cycle later.

A frame is one unbroken run of cycles with ``valid`` high, one byte a
cycle. A command frame is 6 bytes:

=====  =========================================================
byte   content
=====  =========================================================
0      ``[7:6]`` op (``01`` write, ``10`` read), ``[2:0]`` hop count
1      register address
2-5    write data, least significant byte first (zero for a read)
=====  =========================================================

A node takes a command frame whose hop count is 0. It forwards any other
command frame with the hop count one less, so the top's node has hop 0 and
``u_chanN`` hop ``N + 1``. Frames of op ``00`` or ``11`` pass unchanged. A
node that takes a frame of any length other than 6 bytes discards it and
sends no response.

The node answers a command with a 6-byte response frame in its place: byte
0 holds op ``11`` and the status in bits ``[5:3]``, byte 1 the address, and
bytes 2 to 5 the register's value after the command (0 with status 3).

======  ===========================================================
status  meaning
======  ===========================================================
0       done
1       refused: the core is in reset
2       refused: illegal value
3       refused: no such register, or a write to a read-only one
======  ===========================================================

Status 1 takes precedence over 2. A write that is both illegal and made
while the core is in reset is refused with status 1.

The controller keeps one command outstanding and waits for its response.
Core registers are answered once the core holds the new value, and status
reads once the snapshot has crossed, within 40 ring cycles.

Crossing into the core
~~~~~~~~~~~~~~~~~~~~~~

Each node keeps the core registers of its level as a set in the ring
domain, with a configured bit that any accepted write sets. After a write,
the node raises a request, the core copies the whole set and acknowledges,
and the four-phase handshake completes before the response is sent. The
core ignores a set whose configured bit is clear.

Status crosses back as a snapshot. Any read of a status register or of
``EVENTS`` makes the node request one while the core is out of reset. The core captures its status and its sticky events into
the snapshot, clears the events that it moved, and holds the snapshot until
the node has acknowledged it. The node adds the events to its ``EVENTS``
register, which the controller clears by writing ones.

Resets
------

``rst_n`` resets the core of both levels and ``ring_rst_n`` the ring. Each
level synchronises both resets itself.

A core reset alone clears all traffic: the input links are ignored, the
output lanes stop (``valid`` 0), and buffered data is lost. Ring nodes
refuse writes to core registers and reads of status registers while they
see the core in reset, and keep their own registers. When the core leaves
reset, each node sends its set, and the core loads it if it is configured,
otherwise it keeps its reset values. No port accepts traffic before that
load: input words and groups are ignored from the reset until the load is
done, which takes at most 40 core cycles.

A ring reset alone clears the ring side: the nodes' sets return to their
reset values with the configured bit clear, and the events that the nodes
hold and outstanding frames are lost. Events that a core has not yet moved
into a snapshot stay in the core and are reported by the next read. The
core keeps its configuration and traffic runs on. After either reset, a
node ignores its input until ``valid`` has been low for a cycle, so a frame
already running when the reset ends is not taken up in its middle. A ring
reset must not be applied while a write response is outstanding.

Ring reset timing
~~~~~~~~~~~~~~~~~

``ring_rst_n`` is asserted asynchronously and released through each level's
reset synchroniser. Every node therefore enters and leaves a ring reset at
the same rising edges of ``ring_clk``, counted from the change of
``ring_rst_n``:

=======================  ======================================================
change                   ring side
=======================  ======================================================
``ring_rst_n`` falls     from the first rising edge after the fall, the nodes'
                         sets and control state hold their reset values,
                         ``ring_out_valid`` is 0 and no node requests
                         anything of the core
``ring_rst_n`` rises     the ring is still in reset at the first and second
                         rising edges after the rise and works from the third,
                         so a frame is taken only if its first byte is sampled
                         at ``ring_in`` on the third edge or later
=======================  ======================================================

Each node also acts on a command at a fixed edge. With the ring idle, the
node of hop ``h`` acts on a command frame ``8 + h`` rising edges after the
edge that samples the frame's first byte at ``ring_in``. A ring reset whose
first edge falls from the first byte's edge to that edge, both included,
cancels the command, which is then not answered and has no effect on the
core. A status or ``EVENTS`` read that
its node acted on before the reset's first edge has moved the core's events
into a snapshot, and the reset loses them.

Memory test
-----------

Each level has one ``mbist`` controller for its four macros. Writing 1 to
``BIST_CTRL`` starts March C- on all four at once: ascending write 0;
ascending read 0, write 1; ascending read 1, write 0; descending read 0,
write 1; descending read 1, write 0; read 0. It runs the whole march once
for each data background, seven times on the line banks and eight times on
the FEC buffers (see Memory test backgrounds in the plan). While it runs, the macros are taken from the function, and the
level's traffic must be stopped. ``BIST_STATUS`` reports done, a fail bit
and one fail bit per macro. A write of 0 re-arms the controller, and done
and the fail bits hold until the next run starts or the core is reset.

Test mode
---------

In the shift mode ``scan_en`` and ``test_mode`` are 1. ``test_mode``
forces the packet store's clock gates on and takes the reset
synchronisers' outputs from the reset pins. ``scan_en`` forces on the
clock gates that synthesis adds, whose registers hold only by their gate,
so that with ``test_mode`` alone at 1 every register still loads only when
its enable asks. Scan ports are declared at both levels, with outputs tied
low until the chains are stitched.

Workload
--------

The power virus runs all four links at 4 x 12 Gbps, routes link ``k`` to
channel ``k``, and sends at 4 x 10 Gbps on every channel, configured as
format 2. Its lines are synthetic: each holds 1,440 video groups and one
data island, and the blanking is cut so that video, islands and headers
fill 75% of the payload groups and gap groups the rest, because the output
carries only 83% of the input's payload groups. A line then takes about
2,970 cycles and the line buffer peaks near 240 groups. The neighbour bus
is inverted every cycle, so each of its bits toggles in every cycle at both
ports and in each of its three registers.

SRAM duty
~~~~~~~~~

An access to a macro is legal only when the function has a word to store or
a stored word to read, and each word is stored once and read once. The
legal cycles of a macro are therefore bounded by the rates, whatever the
traffic.

=====================  ==============================================  ==========================
macro                  legal accesses                                  share of cycles
=====================  ==============================================  ==========================
FEC buffer             256 words written and 256 read out in each      512 / 766.5 = 66.8%
                       superblock of 766.5 cycles
line bank              one write and one read for each video group     2 ``Cv`` / 4 = 27.2% at
                       of its turn, at most ``Cv`` groups a cycle      4 x 10 Gbps
                       in the channel
=====================  ==============================================  ==========================

``Cv`` is the most video that a channel can send for long. The output
carries ``C = 502 n R / (18 (n + 2040))`` payload groups a cycle (0.5458 at
4 x 10 Gbps), and a video packet holds at most 255 groups after its header,
so ``Cv = 255 C / 256`` (0.5436). Any more video would fill the line buffer.

A FEC buffer has no legal access in a cycle in which no macro word has
filled (a link word brings 4 characters and a macro word holds 8), in which
the read-out waits for the two groups of its last word to leave at one a
cycle, or in which the core is in reset, the link is unlocked or BIST holds
the macro. A line bank has none in a cycle that is another bank's turn
(group ``q`` goes to bank ``q mod 4``), that falls in blanking or a line gap
with no video for the bank, in which the staging queue is full at the
output's rate, or in which the core is in reset, BIST holds the macro or the
channel is disabled.

The workload's video is 1,440 of about 1,944 payload groups a line, 0.485
groups a cycle. Each FEC buffer is accessed in every legal cycle (66.8% of
cycles), and each line bank in 24.3% of cycles, which is 89% of its legal
cycles. The banks stay below their bound because each output line must also
carry its data island, its video headers and its blank target. A workload
with more video than the output has room for beside them would overflow the
line buffer within a few lines.
