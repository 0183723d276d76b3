Run 9: the memory test change as an ECO, and release 1.1
========================================================

Release 1.1 adds data backgrounds to the memory test controller
(doc/plan.rst, Memory test backgrounds). The change is made as an ECO on the
routed layouts of release 1.0 at both levels (doc/flow.rst, Memory test
change). Runs 9a to 9e are trials on copies of the release 1.0 build, and run
9r is the release run of release 1.1.

The cones brought in
--------------------

``scripts/eco_cones.py`` compares the synthesized netlists of release 1.0
and of the patched RTL. Only the controller ``u_mbist`` changes:

===========  =========  =======  ==========  ===========  ============
level        changed    added    gates in    old gates    released nets
             registers  flops    new cones   swept        with a buffer
===========  =========  =======  ==========  ===========  ============
frl_chan     84         38       630         232          34
frl_cluster  164        46       1,116       474          19
===========  =========  =======  ==========  ===========  ============

The changed registers are the write data word, the chunk fail flags, the
element counter, ``active`` and ``draining``. The added flops are the
background, its slice inversions and their copies for the compare. They stay
out of the scan chains, so release 1.0's chains and chain files hold.

Placement of the change at the top (runs 9a to 9c)
----------------------------------------------------

In run 9a, each new cell went to the mean place of the cells that it
connects. That put each FEC buffer's compare gates by the chunk fail flops,
which release 1.0 had placed up to 100 um away from the buffer's read pins,
and one expected-data net of each bit across all four buffers. The new nets
that crossed the FEC buffers' columns, over which only M6 runs, were counted
on their bounding boxes in the placement script, where 9a's placement was
approximated by iterating the mean to a fixed point:

=====  ====================================  ==========================  ==============  =============
run    placement                             new nets across the         global route    router
                                             columns at x = 43, 96,      edges over      violations
                                             170 and 263 um              capacity
=====  ====================================  ==========================  ==============  =============
9a     mean of the neighbours                117, 240, 227, 64           667             582 after 5
                                                                                         calls
9b     nearest point of each net's box,      80, 89, 116, 83             456             0 after 1
       copies for load groups 30 um apart                                                call
9c     as 9b, and cells spread to half of    as 9b                       559             0 after 1
       each 5 um bin's free room                                                         call
=====  ====================================  ==========================  ==============  =============

Run 9b made 611 copies of 220 gates, and the bounding boxes of the nets
that meet new cells fell from 81,059 to 56,079 um. The top's setup in the flow was +1.5 ps with
no margin, on a path from ``u_mbist.element[1]`` through three slew
buffers to ``bist_wdata[92]``, so both repairs now keep 20 ps. In run 9c one
two-pin net of release 1.0, which the router had taken up for a neighbour,
came back on a detour from 43 to 132 um and read 353 ps of slew against 320.
The stage now routes such nets again after its repair, in up to three
rounds, and fails if a limit miss is left.

Placement of the change in the partition
----------------------------------------

The placement of 9c did not route in the partition. It put 135 new cells
into a 9 um square by the bottom corner of ``u_bank2``, between the line
banks' pins, and 189 of the first call's 358 violations lay in the 5 um bin
beside it. Spread to a quarter of the free room it still left 146
violations after two calls. The
mean placement of the first trial routed clean in one call, and the
partition keeps it.

A released reset net (runs 9d and 9e)
-------------------------------------

On the build of run 9d both levels routed clean and the partition's sign-off
passed every check but the record. The flat timing then failed in the scan
mode, where the reset synchronizers pass ``rst_n`` to the registers:

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_chan1/u_sb_build.out_active$_SDFF_PP0_
    63.5 -> 83.1  u_chan1/u_core_reset.u_test_mux/Y (AO22x1_ASAP7_75t_L)
    46.3 -> 55.2  u_chan1/_25102_/Y (OR2x2_ASAP7_75t_L)
    72.6 -> 80.2  u_chan1/rebuffer314/Y (INVx2_ASAP7_75t_L)
  slack 42.1 ps in release 1.0, -12.4 ps in run 9d

The new registers' resets hung on the core reset net directly. Each net of
release 1.0 that keeps released loads and gains two or more new ones now
drives one buffer at its driver, which the new loads hang on. In run 9e the
path read +11.0 ps. The test multiplexer's net carries one more pin, and the
reset tree's nets, whose wires did not change, read 4 to 7 ps more on each
stage from the new wires beside them.

The release run (run 9r)
------------------------

Run 9r was one ``make -j 2 signoff`` from a clean checkout of ``9bb22db``
with an empty build folder and ``PNR_THREADS=6``. Release 1.0 came out with
the same DEFs as run 8r at both levels, and the change's layouts with the
same DEFs as the trial 9e. Both ECO stages routed clean in one router call:

======================================  ===============  ==============
change stage                            frl_chan         frl_cluster
======================================  ===============  ==============
cells added, removed, resized           708, 232, 0      2,016, 474, 0
of the added: flops, gates, copies      38, 630, 0       46, 1,116, 569
of the added: buffers on released nets  34               19
of the added: repair buffers            6                266
nets routed by the change               1,024            2,730
global route edges over capacity        391              386
detour rounds, nets routed again        3, 7             1, 0
nets rerouted, untouched by the change  1,878, 846       3,928, 1,204
flow setup at SS, hold at FF            +24.2, +11.3 ps  +43.6, +4.2 ps
======================================  ===============  ==============

Lines of the change's sign-off logs, with the worst items of
``report.json`` below them:

::

  PASS  frozen       7 of 7 items passed, 78 s
          note: placement: frozen.except allows 232 changes
  PASS  slack        42 of 42 items passed, 96 s
  PASS  ir           2 of 2 items passed, 663 s
  PASS  mutants      2 of 2 items passed, 779 s
  SIGNOFF PASS frl_chan_bist: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS  0.024388 ns (at least 0), grp_in_data[10] to in_data[10]$_DFF_P_/D
    hold/func/FF   0.011074 ns (at least 0), u_sep.remaining[1]$_DFFE_PP_/QN to u_sep.group_data[38]$_DFF_P_/SI
    ir             0.43686 % (at most 0.5), 0.46329 % (at most 0.5)
    mutants        30 of 30 caught, 20 of 20 caught

  PASS  frozen       7 of 7 items passed, 180 s
          note: placement: frozen.except allows 474 changes
  PASS  slack        42 of 42 items passed, 303 s
  PASS  ir           2 of 2 items passed, 868 s
  PASS  mutants      2 of 2 items passed, 1926 s
  SIGNOFF PASS frl_cluster_bist: 30 passed; not applicable: antenna, rebuilt, faults, record
    setup/func/SS  0.065533 ns (at least 0), u_mbist.element[2]$_SDFFE_PP0P_/QN to u_mbist.bist_wdata[117]$_DFF_P_/D
    hold/func/FF   0.004299 ns (at least 0), u_fe0.u_pack.unit[1][1]$_DFFE_PP_/QN to u_fe0.u_pack.unit[1][20]$_DFFE_PP_/SI
    ir             1.6173 % (at most 1.9), 1.5717 % (at most 1.9)
    mutants        28 of 30 caught, 19 of 20 caught

Flat timing of the changed levels, against release 1.0 in the same run:

===================  ===============  ===============
session              release 1.0      release 1.1
===================  ===============  ===============
func, SS: setup      +69.2 ps         +25.5 ps
func, FF: hold       +4.4 ps          +4.3 ps
shift, SS: setup     +42.1 ps         +11.0 ps
shift, FF: hold      +4.7 ps          +4.8 ps
coupled: setup,      +37.0 ps,        +23.7 ps,
hold, skew           +4.7 ps, 84.4    +4.8 ps, 83.7
skew at SS           73.4 ps          80.0 ps
===================  ===============  ===============

The worst flat path in the functional mode is the partition's change, from
``u_chan0/u_mbist.element[2]`` through nine new cells to
``bist_wdata[32]``, which the clock reaches 64 ps later at launch than at
capture. The flat drop at 1.25 times the workload's power stayed at 2.42%
on VDD and 2.56% on VSS, in the north strip's bus rows, which the change
does not reach. The added flops hang on the controllers' nearest clock
leaves, and the flat skew rose from 73.4 to 80.0 ps.

The change's half of the run first stopped on an output folder that a
sign-off run of an earlier, stopped attempt had left in the build. The
``make`` of that attempt had been killed, but not the sign-off runs that it
had started, whose command lines name the build folder only relatively.
``make signoff_bist`` ran both sign-offs and every own check of the change
again on the same build. The bus corridor check of the changed top was
written after the run and ran on its build: 1,469 bus wires over the
partitions, none outside the corridor (1,480 in release 1.0).

``signoff run --release`` then ran on both configurations of the change on
the release build, from the project's folder:

::

  SIGNOFF PASS frl_chan_bist: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS frl_cluster_bist: 31 passed; not applicable: antenna, rebuilt, faults

What was not checked
--------------------

The added flops are outside the scan chains, and no scan test reaches them.
The coupling between the top's wires over the partitions and the
partitions' M5 is bounded as in release 1.0, not extracted. The change was
not tried with another thread count, and only the trial builds of runs 9d
and 9e ran the sign-off command before run 9r.
