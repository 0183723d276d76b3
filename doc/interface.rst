Interface
=========

This document gives what is seen at the ports and registers of both levels.
Behaviour behind them is in the specification.

Top level ports
---------------

Every top port is registered next to its pin. Input budgets count from the
mean clock arrival at the registers.

===================================  ===  =====  =========================================
port                                 dir  clock  meaning
===================================  ===  =====  =========================================
``clk``                              in          core clock, 1 GHz
``rst_n``                            in          core reset, active low, asynchronous
``rx_l0_data[71:0]`` .. ``rx_l3``    in   clk    link word, lane ``k`` in ``[18k+17:18k]``
``rx_l0_valid`` .. ``rx_l3``         in   clk    a word is present
``tx_c0_data[71:0]`` .. ``tx_c3``    out  clk    output word of channel ``c``
``tx_c0_valid`` .. ``tx_c3``         out  clk    a word is present
``nbr_xbar_in[303:0]``               in   clk    neighbour bus, north
``nbr_xbar_out[303:0]``              out  clk    neighbour bus, south, 3 cycles later
``ring_clk``                         in          ring clock, 100 MHz
``ring_rst_n``                       in          ring reset, active low, asynchronous
``ring_in_data[7:0]``, ``_valid``    in   ring   ring input
``ring_out_data[7:0]``, ``_valid``   out  ring   ring output
``scan_en``, ``test_mode``           in          shift mode controls
``scan_in[7:0]``, ``scan_out[7:0]``  io          scan chains (outputs 0 until stitched)
===================================  ===  =====  =========================================

Partition ports
---------------

Every pin is on the spine-facing edge. Inputs are registered at the pin and
outputs come from flip-flops.

===================================  ===  =====  ======================================
port                                 dir  clock  meaning
===================================  ===  =====  ======================================
``clk``, ``rst_n``                   in          core clock and reset
``ring_clk``, ``ring_rst_n``         in          ring clock and reset
``grp_in_data[63:0]``                in   clk    group from the crossbar
``grp_in_valid``                     in   clk    a group is present
``grp_in_sop``                       in   clk    it is a start group
``grp_in_unrep``                     in   clk    it holds unrepaired characters
``lane_out_data[71:0]``              out  clk    output word
``lane_out_valid``                   out  clk    a word is present
``ring_in_data[7:0]``, ``_valid``    in   ring   ring input
``ring_out_data[7:0]``, ``_valid``   out  ring   ring output
``scan_en``, ``test_mode``           in          shift mode controls
``scan_in[3:0]``, ``scan_out[3:0]``  io          scan chains (outputs 0 until stitched)
===================================  ===  =====  ======================================

Registers
---------

Addresses are ring addresses. Core registers cross into the core; ring
registers stay in the ring domain; status registers are read from a
snapshot. Reset values are in brackets. Undefined bits of every register
read as 0, and writes to them are ignored.

Top node (hop 0)
~~~~~~~~~~~~~~~~

======  ===============  ======  ===========================================================
addr    name             kind    fields
======  ===============  ======  ===========================================================
0x00    ``XBAR_ROUTE``   core    channel ``c`` in ``[4c+2:4c]``: bit 2 enable, bits 1:0 link
                                 [0]
0x01    ``FEC_CTRL``     core    ``[0]`` correction on [1]
0x02    ``BIST_CTRL``    core    ``[0]`` run [0]
0x10    ``LINK_STATUS``  status  ``[3:0]`` locked per link
0x11    ``EVENTS``       ring    ``[3:0]`` lock lost, ``[7:4]`` unrepaired block, ``[11:8]``
                                 coding error, ``[15:12]`` corrector overrun; write 1 to
                                 clear
0x12    ``BIST_STATUS``  status  ``[0]`` done, ``[1]`` fail, ``[7:4]`` fail per FEC buffer
0x14+l  ``FEC_COUNT``    status  link ``l``: ``[15:0]`` repaired, ``[31:16]`` unrepaired
                                 blocks, each holding at 65,535
0x1F    ``ID``           ring    ``32'h46524C00``
======  ===============  ======  ===========================================================

Channel node (hop ``N + 1`` for ``u_chanN``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ===============  ======  ============================================================
addr  name             kind    fields
====  ===============  ======  ============================================================
0x00  ``CHAN_MODE``    core    ``[0]`` enable, ``[2:1]`` rate (3, 6, 8, 10 Gbps), ``[3]``
                               four lanes, ``[6:4]`` format; refused unless a legal pair
                               [0]
0x01  ``PACE``         core    ``[9:0]`` low water [16], ``[25:16]`` high water [768]
0x02  ``BLANK_SCALE``  core    ``[9:0]`` blank target scale, in 1/256 [256]
0x03  ``BIST_CTRL``    core    ``[0]`` run [0]
0x10  ``CHAN_STATUS``  status  ``[10:0]`` occupancy, ``[16]`` output active (1 from the first
                               superblock after an enable until the output stops after a
                               disable)
0x11  ``EVENTS``       ring    ``[0]`` line buffer overflow, ``[1]`` packet store overflow,
                               ``[2]`` packet cut, ``[3]`` unrepaired group, ``[4]`` line-
                               end queue overflow; write 1 to clear
0x12  ``BIST_STATUS``  status  ``[0]`` done, ``[1]`` fail, ``[7:4]`` fail per bank
0x13  ``IN_BLANK``     status  ``[15:0]`` blanking groups after the last input line end,
                               holding at 65,535
0x14  ``LINE_COUNT``   status  ``[15:0]`` lines received, ``[31:16]`` lines sent, each
                               wrapping at 65,536
0x1F  ``ID``           ring    ``32'h46524C01``
====  ===============  ======  ============================================================

The legal-pair check of ``CHAN_MODE`` reads bit ``{fmt[1:0], four_lanes,
rate[1:0]}`` of ``32'hECC8EEFF``; a format above 3 is refused.

Memory test of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory test background change of release 1.1 runs March C- once for
each data background (see Memory test backgrounds in the plan). It is not
part of release 1.0. ``BIST_CTRL`` and ``BIST_STATUS`` keep their addresses,
fields and reset values at both levels, and a write of 0 to ``BIST_CTRL``
still re-arms the controller. After that write, ``done`` and the fail bits
hold until the next run starts or the core is reset. Only the following
changes are seen at the ring.

==========================  ===================  ===============================
item                        release 1.0          release 1.1
==========================  ===================  ===============================
words written               all-zero, all-one    each background and its inverse
``done`` set after the      2,565 cycles         17,925 cycles at a channel
core's run bit rises                             node, 20,485 at the top node
``fail`` and the bit of a   a read that differs  a read that differs from its
macro                       from its expected    expected word in any bit, in
                            word in any bit      any of the passes
macro contents after done   zeros                zeros
==========================  ===================  ===============================

``BIST_STATUS`` does not say which background failed, and its bits
``[3:2]`` and ``[31:8]`` still read 0.

Order and conflicts
-------------------

Where two requests meet on one resource, the outcome is fixed as follows.

==============================  =========================================================
resource                        outcome
==============================  =========================================================
FEC buffer port                 the front end's write wins; a read-out word waits a cycle
line bank                       the write wins; the read is issued in the next cycle
corrector                       flagged blocks are taken in turn, starting after the link
                                served last; a block is never dropped
correction table of a slot      the corrector writes it before its read-out; the read-out
                                end clears it
``FEC_CTRL`` against traffic    taken for each block when its last character arrives; a
                                block already queued for the corrector is corrected
line-end queue                  a line end that meets 8 recorded ones is dropped, unless
                                the output takes one in the same cycle
packet store                    judged at a packet's first group; a packet that meets 4
                                stored ones is dropped whole
route change against traffic    applied at the old link's next start group, unless the
                                route is written back to that link first. The new link is
                                then taken from its next start group, even one in that
                                same cycle
``CHAN_MODE`` against traffic   enable 0 stops the input at once and the output at its
                                superblock end; rate and lanes change at the next output
                                superblock
write against core reset        refused with status 1; the set is unchanged
status read against core reset  refused with status 1, data 0
ring reset against the core     the core keeps its set and traffic
status read against ring reset  cancelled without an answer, and the core keeps its
                                events, unless the node acted on the read before the
                                reset's first ``ring_clk`` edge, in which case the
                                events it moved are lost (see Ring reset timing in the
                                specification)
a node's response against a     the passing frame goes out first; the response starts
frame passing the node          in the first ring cycle in which no frame passes and the
                                node's output is idle
==============================  =========================================================
