Run 4: flat analysis of run 2's layouts
=======================================

The project's own scripts were run on the routed databases of run 2, with
both levels in one netlist and one grid.

=============================  ===================================  ========
check                          figure                               result
=============================  ===================================  ========
flat setup, func, SS           -42.5 ps, 18 endpoints, all top      miss
flat hold, func, FF            -22.4 ps, 101 endpoints              miss
core clock skew                134.2 ps at SS, 85.2 ps at FF        miss
static drop at 1.25x, flat     VDD 4.54%, VSS 4.14% (estimate)      miss
scan shift                     8 top chains, 35,448 flops; 4        pass
                               partition chains, 5,965 flops
partition utilization          53.4%                                miss
top channels                   widest 9.72 um                       pass
SLVT share                     0.3% and 6.2%                        pass
=============================  ===================================  ========

The worst setup path is the BIST select of the top, as in run 2. The worst
hold paths cross the partition edge from ``u_sb_build.lane_out_data`` to
the top's lane output registers: the partition's outputs leave 250 ps
after its registers' clock, and the top's lane registers are clocked up to
134 ps later than the partition's at SS, which is also the skew miss. The
partition registers see ``clk`` from 342 to 447 ps at SS and the top's from
417 to 476 ps.

The drop estimate gives the top's cells the partition workload's mean power
for their cell type, since the top's own power has not been computed. M9
between the pads alone takes 3.5%, so the bump pitch and the M9 straps
decide this figure more than the lower grid does. The worst points lie at
the line banks' pin vias in the west halves of ``u_chan0`` and ``u_chan2``.
The partition's own share is 0.40%, within its 0.6%.

Not checked: 8,192 registers behind clock gates held open are untimed in
the shift mode by the timer.
