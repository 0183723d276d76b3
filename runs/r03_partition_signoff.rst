Run 3: first whole sign-off of the partition
============================================

The whole ``signoff run signoff/frl_chan.toml`` was run on a copy of the
routed partition of run 2, to learn every class of miss. It passed lock,
design, size, structure, placement, grid, macros, routing, equivalence with
the synthesized netlist, the RTL comparison, parasitics, corners, sdc,
constrained, exceptions, power and the partition's own static drop. The
misses fall into these classes.

=================  ==============================================================  ===============================================
check              what it found                                                   cause and fix
=================  ==============================================================  ===============================================
slack              shift mode: ``scan_in[3]`` to ``u_cfg_node.rx_count[2]/SI``     The ring-clock chain's ports were timed against
                   -3.28 ns, ``scan_out[3]`` -3.13 ns; hold at ``scan_in[1]``      the core clock. Each chain's ports are now timed
                   -37 ps at SS, 3 endpoints                                       by its own clock, and the flow keeps the scan
                                                                                   ports' hold checks so that shift hold is
                                                                                   repaired.
crossings          915 unlisted crossings from ``rst_n``, ``ring_rst_n`` and       The functional mode left ``test_mode`` free, so
                   ``test_mode`` into every register                               the reset bypass carried the raw resets. The
                                                                                   sign-off modes now hold ``scan_en`` and
                                                                                   ``test_mode`` by case analysis, and the ring
                                                                                   handshake, held data and resets are listed.
clocks             clock pin slew at TT 69.7 ps against 60 ps, 66 of 5,974 pins    The tree's leaf buffers drive too many pins.
                                                                                   Open.
electrical         3 pins over 320 ps of slew (worst 432.5 ps); no buffer on       Open: the flow's repair must reach those pins,
                   ``scan_in[0..3]``                                               and the scan inputs need port buffers.
gatesim            an assertion in ``fe_slots`` from random starts at 1 ns         The bench held the resets low from time zero, so
                                                                                   the asynchronous assertion of the reset
                                                                                   synchroniser saw no edge before the first clock.
                                                                                   The bench now starts them high.
lvs                2,112,190 wires and 160,850 cells differ between GDS and DEF    The copy judged paired a DEF with the GDS of an
                                                                                   earlier final stage. Open until a clean rebuild.
bench, coverage    one run failed                                                  The run compiled a bench that was being edited.
=================  ==============================================================  ===============================================

The drop analysis fed the partition over its 31 M5 pin shapes of each rail,
with each line bank counted at 3 mW, and passed the partition's share of
0.6%. Its DRC deck had not finished when these figures were taken.
