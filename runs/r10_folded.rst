Run 10a: the folded sources through placement
=============================================

Release 1.1's memory test backgrounds now stand in ``rtl/common/mbist.sv``
and the bench, so ``make`` builds the design from ``rtl/`` as it stands.
Run 10a took the partition through placement and scan stitching on these
sources and synthesized the top, so that the next implementation starts
from a known point. Release 1.0's figures are from the same stages of the
release build of run 9r, which rebuilt release 1.0 to run 8r's databases.

Run 10a ran on the RTL, constraints and flow of commit ``d3325d1``, which
later commits have not changed. Commands, on a build folder emptied
first::

    make scan_frl_chan synth_frl_cluster_early
    make mode_timing_frl_chan

The placed setup of each mode comes from ``flow/mode_timing.tcl`` on the
saved scan stage, with one sign-off mode's constraints at SS, ideal clocks
and placement wires. The same script read release 1.0's scan stage.

Partition
---------

The 38 background flops of the controller are swapped for scan flops like
every other register and join the three chains of ``clk``:

===============================  ==============  ==============
figure                           release 1.0     run 10a
===============================  ==============  ==============
cells after synthesis            23,229          23,483
registers after synthesis        5,977           6,015
flops swapped for scan flops     5,973           6,011
chain flops on ``clk``           5,827           5,865
chains on ``clk``                1,943, 1,942,   1,955, 1,955,
                                 1,942           1,955
chain flops on ``ring_clk``      141             141
cells after placement            24,567          24,993
SLVT share after placement       0.5%            0.4%
placed cell area, utilization    6,936 um2, 49%  6,982 um2, 49%
setup at SS, func, placed        +39.7 ps        +36.3 ps
setup at SS, shift, placed       +444.9 ps       +361.8 ps
===============================  ==============  ==============

The worst functional path is an output port against its budget in both
(``lane_out_data[7]`` in release 1.0, ``lane_out_data[50]`` now, from the
superblock builder's output register). The worst shift path in both runs
from ``rst_n`` through the core reset synchronizer's test multiplexer to a
register that the reset clears, against the reset pins' 1,000 ps bound: to
``u_cfg_core.core_set[13]`` in release 1.0 and to ``u_blank.in_blank[2]``
now, 608.6 ps after the pin.

::

    scan: func slow setup WNS 36.3 TNS 0.0 ps, 26968 cells
    scan: shift slow setup WNS 361.8 TNS 0.0 ps, 26968 cells

Top
---

The top was synthesized against the early view of the placed partition, as
CI does. Release 1.0's top was synthesized against the routed partition's
view, whose pin timing differs a little; the top's own logic does not
depend on it.

===============================  ==============  ==============
figure                           release 1.0     run 10a
===============================  ==============  ==============
cells after synthesis            47,627          48,441
registers after synthesis        11,608          11,654
SLVT share after synthesis       1.2%            1.2%
===============================  ==============  ==============

The 46 added registers are the top controller's backgrounds. Synthesis no
longer reads the partition's RTL at the top (doc/verification.rst,
Synthesis warnings); with and without it the register count is the same.

Not done
--------

Neither level was routed or signed off on the folded sources, so main's
layout is not a release. The top was not placed.
