Run 12f: setup repaired path by path on the top
===============================================

The top's sign-off on run 12e's layout passed every check but the two that
need the release run's ``--record`` (levels, record), and gave 31.668 mW
for its own logic against the goal of 31.7 mW, where run 12b had given
29.208 mW. The power split put the rise in its combinational logic, 58,747
cells against 43,058 in run 12a. On global routes five ends had missed
setup by up to 44.8 ps, and the router's setup repair, which closes by
sizing all cells together whenever an end fails, put in 15,367 buffers and
resized 8,623 cells, most of them on paths that met::

  [INFO RSZ-0040] Inserted 15367 buffers.
  [INFO RSZ-0051] Resized 8623 instances: 7213 up, 0 up match, 551 down, 859 VT

Run 12f, at commit ``a4fc61c``, repairs the top's setup on global routes on
the failing paths alone (``repair_failing_setup`` in the router hooks), and
its eco stage repairs 5 ps past the coupling bound, which at 0 it had met
by 0.6 ps. The partition is run 12e's.

=======================================  ==============  ==============
figure                                   run 12e         run 12f
=======================================  ==============  ==============
top cells after routing                  72,342          57,249
top cell area (um2)                      10,493          9,210
top own logic power (mW)                 31.668          29.298
top flow setup, SS (ps)                  +23.2           +60.2
top flow hold, FF (ps)                   +3.2            +7.2
flat setup / hold (ps)                   +27.7 / +3.1    +62.8 / +3.8
flat skew (ps)                           78.2            82.0
flat, coupling bound: setup / hold (ps)  +9.1 / +3.1     +5.7 / +7.2
bus input hold, FF (ps)                  +5.8            +3.8
clock gate enables: setup / hold (ps)    +148.5 / +57.8  +246.6 / +66.5
=======================================  ==============  ==============

Run 12e's own logic power comes from its full sign-off and run 12f's from
a power run alone. The top's eco needed three rounds: the first repair
moved the worst path with the bound from -61.6 to -33.6 ps, and the second
to +5.8 ps.
