Runs 13a and 13b: layout of the ring reset and unrepaired event mends
=====================================================================

Runs 13a and 13b laid out both levels from the RTL of release 1.3, with
``make signoff_layout PNR_THREADS=8 SYNTH_THREADS=8``: the ring input valid
register out of the ring reset, and the unrepaired-group event raised for
data groups only. The floorplan, pins, macros and corridor are release
1.2's.

Run 13a
-------

The partition passed the sign-off command with ``--record``:

::

  SIGNOFF PASS frl_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.036539 hold_slack_ns=0.01025 power_mw=18.152 logic_power_mw=5.9804

The top failed three checks:

::

  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_l1_valid
  ERROR power        the workload test=workload fails on the final netlist
  FAIL  gatesim      12 of 24 items passed

The placement's setup repair removes buffers it finds needless (``Removed
1711 buffers``), and it took the buffer that ``buffer_ports`` had put on
``rx_l1_valid``, so the port drove an ``AND3x1`` of the front end. Release
1.2's placement had kept every port buffer by chance.

The gate-level runs failed on every ring write: the bench saw each command
come back as an op ``00`` frame with a leading ``00`` byte (``response 00 40
to address 00``). The ring controller drove its bytes at the rising edge of
``ring_clk``. In the netlist the pin register of ``ring_in_valid``, now
without reset logic, read the port directly, and it took the new valid at
the edge that drove it, while the data registers behind their reset gates
took the new byte one edge later. The netlist is equivalent to the RTL, and
the port meets hold at every corner (flat timing, ``ring_in`` hold +57.7
ps). The same netlist ran the workload without an error once the
controller drove its bytes at the falling edge, which the bench already
did for the checks that count edges. The controller now drives every byte
at the falling edge.

Flat timing of run 13a passed: setup +42.1 ps, hold +2.3 ps, skew 74.1 ps,
with the coupling bound +15.0 and +2.3 ps, bus input hold +19.6 ps.

A placement that keeps port buffers
-----------------------------------

A first mend kept the port buffers from the placement's setup repair at
both levels (run 13a2). It changed both placements, and the top's tree came
out with 67.7 ps of spread at SS against 51.9 in run 13a. The sign-off's
slack check then failed on hold at the bus entry registers' scan inputs:

::

  fail hold/func/FF: -0.014714 ns (at least 0), u_nbr_pass.entry[111]$_DFF_P_/QN to u_nbr_pass.entry[110]$_DFF_P_/SI; 5 of 24805 endpoints miss

Flat timing missed hold by 3.7 ps and the skew bound with the coupling
bound (110.2 ps). The change was dropped.

Run 13b
-------

The eco stage now finds input ports whose net reaches anything but a
buffer or an inverter and buffers them at the pin ahead of hold repair. The
placement and route of run 13a stand, and the top's eco log reads:

::

  eco: 1 input ports without a buffer
  eco: round 1 repairs
  eco: buffered rx_l1_valid at its pin
  eco_round2: fast setup WNS 242.7 TNS 0.0, hold WNS 2.3 TNS 0.0 ps

``signoff run --only slack,electrical`` on the top passed, with setup
+33.0 ps and hold +1.5 ps, the latter on a scan path inside the corrector
(``u_fec_corr.syndromes[89]`` to ``syndromes[126]``, SI). Flat timing passed
with the same figures as run 13a. The whole sign-off of this layout is
release run 13r.

========================  =========  =========  ==========
figure                    run 13a    run 13a2   run 13b
========================  =========  =========  ==========
top setup, sign-off       passed     +81.1 ps   +33.0 ps
top hold, sign-off        passed     -14.7 ps   +1.5 ps
port_buffers              fails      passes     passes
flat setup / hold         +42.1 /    +69.4 /    +42.1 /
                          +2.3 ps    -3.7 ps    +2.3 ps
flat skew, coupled        94.4 ps    110.2 ps   94.1 ps
========================  =========  =========  ==========

The top's sign-off of run 13a was stopped after its slack check had
passed, once the other failures were known, so its slack figures were not
kept.

Not run on runs 13a2 and 13b: the full sign-off, which release run 13r
gives for run 13b's layout.
