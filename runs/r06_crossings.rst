Run 6: reset crossings of the top
=================================

Run 5's top failed the crossings check while the partition passed it with
the same RTL. This run found the cause on the synthesized netlists alone and
fixed it in the reset synchroniser. Neither level was laid out again.

Checking a synthesized netlist
------------------------------

The crossings check needs no layout. You link the synthesized netlist in
OpenROAD (``read_lef``, ``read_verilog``, ``link_design``), write it as an
unplaced ``final.def`` into a folder of its own, and point the
configuration's ``build`` variable there::

    signoff run signoff/frl_cluster.toml --only crossings -j 1 \
      -D build=NETLIST_BUILD -D views=build/frl_chan --out OUT

A level takes two to three minutes. Synthesis of the freeze's RTL gave a top
netlist equal byte for byte to run 5's, and the check found the same
register bits on it as on run 5's layout::

    fail unlisted/func: 78 crossings with no [[crossing]] entry: ring_rst_n
    (asynchronous) to u_cfg_node.tx_count[2] (ring_clk).

The 78 bits are 60 of ``u_cfg_node`` and the top's 18 ring port registers.
Run 5's record counted 76.

Cause
-----

The ring reset's test choice (``test_mode ? ~rst_n_in : hold``) was built as
one gate, whose output feeds the reset logic of every ring register::

    INVx1_ASAP7_75t_L _051464_ (.Y(_013312_), .A(test_mode));
    OA222x2_ASAP7_75t_L _051465_ (.Y(_013313_), .A1(_013312_), .A2(ring_rst_n),
      .B1(test_mode), .B2(_011117_), .C1(ring_rst_n), .C2(_011117_));

``_011117_`` is the inverted output of ``u_ring_reset.hold``. The gate gives
``(!test_mode | ring_rst_n) & (test_mode | !hold) & (ring_rst_n | !hold)``.
The third factor is the consensus of the first two, so it changes no value,
but it takes the pin to the gate without the select. With ``test_mode`` held
at 0 the first factor is 1, but ``ring_rst_n`` stays on ``C1`` with no
constant to block it, and the check follows it to every register behind the
gate.
The function was right, and the structure was not.

The partition passes because synthesis chose a different form at each
instance. It built both of the partition's choices as ``AO22`` gates with
``test_mode`` on one arm, for example::

    AO22x2_ASAP7_75t_L _24339_ (.Y(_06859_), .A1(_06858_), .A2(_05859_),
      .B1(test_mode), .B2(ring_rst_n));

At the top the core reset became ``NAND2x1 (rst_n, test_mode)``, which
blocks, and only the ring reset got the redundant term. Both levels
instantiate ``reset_sync`` alike from their pins, and the top's own ring
registers take the synchronous reset as ``cfg_node`` does, so nothing in the
RTL tells the levels apart. Run 5's trial that kept the synchroniser's
hierarchy built the one module with the same ``OA222`` and the same third
factor, so both resets then failed at both levels (854 crossings at the top,
458 in the partition). Merging the choice into the registers' reset logic is
harmless by itself.

Fix
---

The choice in ``reset_sync`` is now a kit cell, ``AO22x1`` (``u_test_mux``),
with ``test_mode`` on ``A1`` and the inverted pin on ``A2``. Synthesis keeps
cells that the source places, and its script also holds both muxes under
dont_touch and stops unless it finds two. The synthesized module was proved
equal to the old RTL with ``test_mode`` left free, and the equivalence
checker rejected a copy of it with the two selects of the cell swapped.

Keeping the synchroniser instances under dont_touch in the synthesis script
alone does not serve. A trial built the ring choice as the same ``OA222``
with the third factor and gave 78 again, because the logic inside a kept
instance is still mapped freely. Removing the bypass and putting the
synchroniser's flops on a chain was not taken either: they need an
asynchronous set, the kit has no scan flop with one, and test mode would
then lose control of every register's reset.

On a synthesized netlist the scan chains are not stitched yet, so the check
also searches the shift mode. There ``test_mode`` is 1 and takes both pins to
every register as the specification intends (866 crossings at the top, 462
in the partition). Both configurations now list this as scheme ``other`` in
the shift mode. On a stitched layout the shift mode is not searched, and
with the new entry run 5's partition layout still passed and its top layout
still showed the same 78.

Results
-------

Crossings with no entry, on synthesized netlists:

===============  =================  =====================  ==========  =====  =======
level            RTL                configuration          functional  shift  verdict
===============  =================  =====================  ==========  =====  =======
``frl_cluster``  freeze             run 5                  78          866    fail
``frl_cluster``  freeze             run 5, synchroniser    78          866    fail
                                    instances kept in
                                    synthesis
``frl_cluster``  freeze             new                    78          0      fail
``frl_cluster``  new                run 5                  0           866    fail
``frl_cluster``  new                new                    0           0      pass
``frl_chan``     freeze             run 5                  0           462    fail
``frl_chan``     freeze             new                    0           0      pass
``frl_chan``     new                new                    0           0      pass
===============  =================  =====================  ==========  =====  =======

Synthesis of the new RTL, by ideal clocks and fan-out wires:

===================  ===============  ===============  ============  ============
figure               top before       top after        partition     partition
                                                       before        after
===================  ===============  ===============  ============  ============
cells                48,267           47,721           23,186        23,229
worst slack          -150.3 ps        -90.8 ps         -14.4 ps      -16.4 ps
total negative       -58,951 ps       -18,083 ps       -22.4 ps      -42.1 ps
slack
===================  ===============  ===============  ============  ============

The top's estimates moved much more than one cell would move them, and they
say little about timing until the top is laid out again.

The new netlists were proved equal to the new RTL with ``tools/equivalence.sh``
(29 s at the top, 15 s for the partition, ``test_mode`` and ``scan_en`` at
0). The sign-off checks ``design`` and ``equiv`` pass at both levels, and
the four-state reset check passes (23 of 23). The partition's configuration
ran the whole testbench, coverage and mutants on the new RTL. All 11 runs
pass, lines and branches are covered to 98.7% and 97.1%, and 30 of 30 and 20
of 20 mutants are caught, one of them ``u_core_reset.hold`` inverted.

Not checked
-----------

Neither level was laid out from the new netlists, so timing, electrical
rules, scan stitching through the new cells, gate simulation, the ``rtl``
check, the top's draw of mutants and a whole sign-off are still to run. Run 5's top layout holds the old
netlist and now fails the check, since its pending row is removed.
The testbench never raises ``test_mode``, so the test arm of the new cell is
covered only by the proof of the module and by the scan shift simulation,
which was not rerun.
