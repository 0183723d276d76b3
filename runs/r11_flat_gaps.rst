Run 11f: port groups and clock gates in the flat timing
=======================================================

Release 1.1's flat timing left two points open. The weaknesses of the
release name the neighbour bus input ports' hold chains, which in run 7s
relied on the strips' clock arriving late at FF and early at SS and were not
rechecked after run 8 placed the bus registers under their pins. And the
shift sessions left 8,192 registers untimed behind the packet stores' clock
gates. Run 11f timed the layouts of release 1.1 again, from the build of the
release run 9r (its ``eco`` folder, commit ``9bb22db``), with
``scripts/flat_timing.py`` changed to print the worst slack of each port
group and to time those registers, as in commit ``eeb271c``. Nothing was
laid out again, and no sign-off was run.

The sessions ran four at a time on four pinned cores, about 5 minutes
each::

    taskset -c 8-11 python3 scripts/flat_timing.py build/eco --work WORK --parallel 4
    taskset -c 8-11 python3 scripts/flat_timing.py build --work WORK --parallel 2

The second command times release 1.0's layouts, which the same build folder
holds, in the layout that ``make signoff`` gives the script.

Bus ports
---------

Inputs are timed from the port and outputs to it, so each slack is the
block's own margin with the outside taking its whole budget. Release 1.1's
figures in the functional mode:

================  ==========  ============  ============  ============  ==================
group             budget      setup at SS   hold at FF    hold at FF,   coupling bound,
                                                          shift         setup / hold
================  ==========  ============  ============  ============  ==================
``nbr_xbar_in``   500 ps in   +168.5 ps     +10.7 ps      +10.7 ps      +176.3 / +13.9 ps
``nbr_xbar_out``  500 ps out  +181.4 ps     +68.2 ps      +68.2 ps      +169.9 / +63.8 ps
``rx``            400 ps in   +277.3 ps     +20.5 ps      +20.5 ps      +277.4 / +20.9 ps
``tx``            450 ps out  +337.0 ps     +57.2 ps      +57.2 ps      +336.9 / +56.8 ps
``ring_in``       4 ns in     +5,773.2 ps   +11.3 ps      +11.3 ps      +5,779.5 / +14.8 ps
``ring_out``      4 ns out    +5,788.4 ps   +56.4 ps      +56.4 ps      +5,780.0 / +53.6 ps
``scan_in``       500 ps in   +119.3 ps     +4.3 ps       +4.3 ps       +107.7 / +8.0 ps
``scan_out``      500 ps out  +161.9 ps     +61.6 ps      +61.6 ps      +152.2 / +57.7 ps
================  ==========  ============  ============  ============  ==================

Release 1.0's layouts give within 3.2 ps of the same at every entry. Its
bus inputs read +171.5 ps of setup at SS and +10.8 ps of hold at FF (+178.8
and +13.4 ps with the coupling bound), and its bus outputs +178.4 and +68.3
ps (+167.4 and +64.5 ps). The tightest group is ``scan_in``, whose hold
at FF is the worst of the design (+4.4 ps in release 1.0). The shift mode
reads the same hold at FF for every group. Its setup at SS lies 9 ns higher
on the core clock's groups, and the scan ports, whose budget there is 4 ns,
read +5,619.3 ps in and +5,639.9 ps out.

The worst bus input hold path runs from ``nbr_xbar_in[9]`` through its
port buffer and two hold buffers (64 ps at FF) to
``u_nbr_pass.entry[9]``, whose clock arrives late at 283.6 ps against the
budget's mean register arrival of 248.4 ps::

       0.0  230.1 v input external delay
      17.4  256.4 v input15180/Y (HB1xp67_ASAP7_75t_L)
      27.1  283.5 v hold22300/Y (HB3xp67_ASAP7_75t_L)
      19.5  303.0 v hold22301/Y (HB2xp67_ASAP7_75t_L)
       2.1  283.6 ^ u_nbr_pass.entry[9]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
             10.7   slack (MET)

At SS the same register's clock arrives at 474.0 ps against a mean of
416.0 ps. The entry registers under the pins thus see the clock later than
the mean at both corners. At FF the hold chains cover that with 10.7 ps to
spare, and at SS the late clock now adds to the inputs' setup, which keeps
168.5 ps. The weakness closes for the flat timing of both layouts: every
bus port meets its 500 ps budget at FF and SS, in both modes and with the
coupling bound.

The budgets count from the mean register arrival of the flat session, over
the registers of both levels. The top's own sign-off takes only the top's
registers, so its port figures differ from these by the gap between the
two means, which this run did not measure.

Registers behind the packet stores' clock gates
-----------------------------------------------

Each partition gates the clock of its four packet store slots with the
kit's ``ICGx1``, whose SE pin is ``test_mode``. The cell passes GCLK's rise
only on its unconditional CLK to GCLK arc, and has two fall-only arcs with
the conditions ``ENA + !ENA*SE`` and ``!ENA*!SE``. OpenSTA disables an
unconditional arc as the default of a conditional one whose condition is
true, which is the case with SE at 1. On the partition alone, in the shift
mode at SS, ``report_edges`` gave::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 24.23:27.31
      v -> v 23.00:25.70
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 23.22:25.95
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 23.00:25.70

So only falling edges reached the 2,048 registers of each partition, and
the script, which looks for a rising arrival, counted them as untimed. In
the functional mode SE is 0, neither condition is known to be true, and the
unconditional arc stays enabled.

The shift sessions now mark the gates' SE pins as unknown with
``set_logic_dc`` before they read the constraints. The unconditional arc is
then enabled, with ``^ -> ^ 24.23:27.31`` as above, and the registers'
paths are timed through it. Nothing is disabled that was timed before: an
unknown SE enables the gate's conditional arcs and enable checks as well,
and SE has no input delay in the shift mode. OpenSTA warns once on each of
the 16 gates that the propagated value 1 differs from the constraint value
X (Warning 1521). The constraints stay as they are.

Turning off the variable ``sta_cond_default_arcs_enabled`` was tried on
the partition and left the unconditional arc disabled (``Disabled by
constant, cond_default``). Other ways were set aside. A generated clock on
GCLK would take its source latency through the same disabled arc. Freeing
``test_mode`` in the shift mode would change the mode that every sign-off
run shares, and a copy of the kit's Liberty without the condition would be
a kit file kept outside the kit.

==============================  ==================  ==================
shift mode                      run 9r              run 11f
==============================  ==================  ==================
registers with a clock arrival  26,811              35,003
registers without one           8,192               0
setup at SS                     +11.0 ps            +11.0 ps
hold at SS                      +20.6 ps            +20.6 ps
setup at FF                     +463.8 ps           +463.8 ps
hold at FF                      +4.8 ps             +4.3 ps
behind the gates, setup at SS   untimed             +9,285.2 ps
behind the gates, hold at FF    untimed             +15.0 ps
mean register arrival, SS / FF  419.7 / 250.7 ps    416.0 / 248.4 ps
==============================  ==================  ==================

The worst setup paths do not change. The registers behind the gates are
among the earliest at FF (``u_chan2/u_pkt_store.g_slot[3].held[4][56]`` at
223.3 ps), so the mean register arrival that the port budgets count from
moved 2.3 ps earlier. The hold of ``scan_in[5]`` into
``u_fe1.u_slots.table_addr[111]`` fell from +6.8 to +4.3 ps, as in the
functional mode, and this is now the worst hold path of the shift mode,
ahead of run 9r's worst, ``u_fe1.u_release.mask[70]`` to ``mask[110]`` at
+4.8 ps. In the functional mode the registers behind the gates read +285.2
ps of setup at SS and +15.0 ps of hold at FF.

On release 1.0's layouts the shift mode reads +42.1 ps of setup at SS and
+4.4 ps of hold at FF with these registers timed (+42.1 and +4.7 ps in run
9r), and the registers behind the gates +9,288.1 and +15.0 ps.

Checks seen to fail
-------------------

=============================================  =============================================
input                                          result
=============================================  =============================================
``--keep-test-enable --modes shift``           FAIL, exit 1: 8192 registers without a clock
                                               arrival, such as
                                               ``u_chan0/u_pkt_store.g_slot[0].held[0][0]``,
                                               in each session
a copy of the scripts whose Tcl prints no      FAIL, exit 1: no port group figures for
``PORT`` lines, ``--modes shift``              ``nbr_xbar_in setup`` and the 15 others in
                                               the log, in each session
=============================================  =============================================

Not done
--------

No sign-off was run, and release 1.0's and 1.1's sign-off figures were not
compared with these. The top's own port figures against its own mean
register arrival were not recomputed. The shift mode's clock skew is
printed but still judged in the functional mode only. The weakness list of
the release, the README's table and the table of runs still give the
figures of run 9r.
