Run 12d: clock feeds on their aim and the top repaired against the coupling bound
=================================================================================

Run 12d laid out both levels at commit ``32c09a7`` with the fixes that run
12c called for, and its top was repaired again at commit ``d974643``
against the coupling bound (run 12e). The partition's layout is the same in
both.

Clock feeds
-----------

Each SRAM and partition clock feed is now chosen among lines with the
fewest repeaters that their length needs and with one and two more, and
the second round of six candidates runs unless one came within 8 ps. The
top's report at SS after routing:

::

  final: slow  top      earliest  431.0  latest  490.5
  final: slow  u_chan0  pin  215.2  earliest  457.6  latest  481.8
  final: slow  u_chan1  pin  215.0  earliest  457.4  latest  481.6
  final: slow  u_chan2  pin  202.5  earliest  444.9  latest  469.1
  final: slow  u_chan3  pin  218.2  earliest  460.6  latest  484.8
  final: slow  all      earliest  431.0  latest  490.5  skew  59.5

The east partitions, which only the clock port can feed early enough,
still came 17 and 24 ps late at the tree stage, and the top's tree was
delayed by five buffers at its root so that they came no later. The
skew across the levels in flat timing fell from 98.4 to 78.2 ps.

Corridor
--------

With the registers 2.5 um inside the corridor's edges no hop left it, but
one scan branch did: an entry register's chain went on to a front end's
flop in the spine 10 um west of the corridor, through its buffer and a
repair buffer in the north strip. The corridor check followed buffers from
the bus registers and took that branch for the bus's. A chain from the
north strip to the spine crosses a partition row wherever it runs. The
check now stops at the scan buffers (``*_scan_tap``), and every bus register
whose chain goes on to a flop outside the bus passes it through such a
buffer, so the hop wires themselves join bus registers and their far ends
alone. The check was seen to fail on runs 12b and 12c's real strays, which
were hop wires, and counts no stray on run 12d.

Coupling bound
--------------

Flat timing with the coupling bound missed setup by 36.7 ps on a path
from ``u_fe2.u_slots.req_slot[1]`` to ``u_fec_corr.syndromes[91]``, which
runs some 20 wires over the partitions and met by 27.6 ps without the
bound. Its capture register's clock arrived 64 ps before its launch's. The
top's eco stage now times the same bound: it writes each net's length over
the partitions, copies its SPEF with ``scripts/coupled_spef.py`` at twice
the bound's capacitance for SS and less once for FF, and repairs on those
(run 12e)::

  eco_round1: slow setup WNS -36.8 TNS -48.8, hold WNS 12.1 TNS 0.0 ps
  eco: round 1 repairs
  eco_round2: slow setup WNS 9.1 TNS 0.0, hold WNS 12.1 TNS 0.0 ps

Results
-------

================================  ============  ============  ==============
figure                            release 1.1   run 12c       run 12e
================================  ============  ============  ==============
frl_chan flow setup, SS (ps)      +24.2         +8.7          +13.7
frl_chan flow hold, FF (ps)       +11.3         +8.6          +13.3
frl_cluster flow setup, SS (ps)   +43.6         +44.1         +23.2
frl_cluster flow hold, FF (ps)    +4.2          +2.1          +3.2
bus wires outside the corridor    0             5             0
flat setup / hold (ps)            +25.5 / +4.3  +78.7 / +2.2  +27.7 / +3.1
flat skew (ps)                    80.0          98.4          78.2
flat, coupling bound: setup (ps)  +23.7         -15.7         +9.1
flat, coupling bound: skew (ps)   83.7          115.9         87.4
clock gate enables, setup / hold  none          not timed     +148.5 / +57.8
bus input hold, FF (ps)           +10.7         +11.2         +5.8
================================  ============  ============  ==============

The flat timing passed on run 12e, in both modes, with the shift skew
held to 100 ps too. The top's flow setup fell with the delay at its tree's
root, which adds to every path's clock latency and so to its derates.
