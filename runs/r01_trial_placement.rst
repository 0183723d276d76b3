Run 1: trial placement of both levels
=====================================

The first full-size synthesis and placement of both levels at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), with the scan flops swapped in after
the floorplan, the clock gates in, 5% derates and 30 ps of setup
uncertainty. Clocks are ideal at this stage. ``STAGE_DEPTH`` was 24.

Results
-------

==========================  ==========  ====================================
figure                      frl_chan    frl_cluster (own logic)
==========================  ==========  ====================================
cells after synthesis       21,678      48,580
registers                   5,590       11,597
SLVT share at placement     0.9%        1.9%
cells after placement       23,136      65,838
utilization                 47.9%       partitions as macros
setup WNS / TNS             +97.3 / 0   +111.2 / 0 ps
==========================  ==========  ====================================

The worst partition path is the output choice of ``sched``
(``packet_active`` to ``pl_data``), the named one-cycle decision, at
+97 ps. The named one-cycle SRAM paths have room: the line bank read
through the 4:1 select into ``stage_q`` at +373 ps, and the FEC buffer read
with its correction XOR into ``fe_release`` at +283 ps. The pacing loop is
registered at every stage and its worst stage has +368 ps; the loop takes
3 cycles from a pointer update to the decision, against the bound of 6. The
top's worst path is in the corrector's solver at +112 ps.

Sizing
------

The partition came out 4,300 cells under the planned 26,000. ``STAGE_DEPTH``
was then set to 30, the top of the accepted range, which gave 23,263 cells
(5,974 registers): still 2,700 under, and no other parameter was moved. The
top's own logic is 48,580 cells against the estimated 20,000. Each front end
holds about 8,700 cells, 2,200 of them registers (four slots of syndromes
and correction tables, the block packer and the release queue), and the
inverters behind the scan flops, which have only an inverted output, add
about 10,000 cells across the top. Both counts stay within the size check
of 1.5 times the planned cells.

What was not checked
--------------------

Timing is with ideal clocks and placement estimates of the wires. The top
was placed against an abstract of the placed partition, so paths into the
partitions are estimates.
