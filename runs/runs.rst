Runs
====

Each row is one stage of a run of the flow at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C), with 5% derates and 30 ps of setup uncertainty. Setup is at the slow
corner and hold at the fast one. Records of the runs that decided something
are beside this table. Runs 6r and 7s were the release runs of runs 6 and
7; run 8r is the release run of release 1.0. Run 9 is the memory test
change of release 1.1 as an ECO on release 1.0's layouts, where the
overflow column gives the global route's edges over their adjusted
capacity after the change, and run 9r is the release run of release 1.1.
Run 10a took the folded sources of release 1.1 through the partition's
placement, with WNS in the functional mode. Run 10p, an analysis without a
row, split release 1.1's workload power (``r10_power_split``). Run 10m drew
the mutants of both levels again on the bench that catches the review
draws' survivors (doc/verification.rst, Mutants). Run 11f
timed release 1.1's build flat again with every register clocked in the
shift mode and each port group reported. Runs 12a to 12f are the layout
rounds of release 1.2's clock gating and 12r its release run, where a route row gives the level's
final stage in the flow's own timing, and 12e repaired run 12d's top again
against the coupling bound. Runs 13a, 13a2 and 13b are the layout rounds of
release 1.3's ring reset and unrepaired event mends, where 13a2 tried port
buffers kept from the placement's repair and was dropped, and 13r is its
release run. Run 14a is the first layout of release 1.4's line count
mend, signed off without ``--record``, and 14r its release run.

=====  ===========  ==========  =========  ========  =========  ========  =====  ==========  =======================
run    level        stage       WNS (ps)   TNS (ps)  hold (ps)  overflow  DRC    cell area   record
=====  ===========  ==========  =========  ========  =========  ========  =====  ==========  =======================
1      frl_chan     placement   +97.3      0         n/a        n/a       n/a    3,246 um2   ``r01_trial_placement``
1      frl_cluster  placement   +111.2     0         n/a        n/a       n/a    7,317 um2   ``r01_trial_placement``
2      frl_chan     clock tree  +45.0      0         +10.0      n/a       n/a    7,444 um2   ``r02_first_routed_pass``
2      frl_chan     route       +32.2      0         +17.0      none      0      4,569 um2   ``r02_first_routed_pass``
2      frl_cluster  clock tree  -307.4     -17,913   +9.8       n/a       n/a    n/a         ``r02_first_routed_pass``
2      frl_cluster  route       -231.8     -1,974    +8.5       none      0      10,390 um2  ``r02_first_routed_pass``
3      frl_chan     sign-off    met, func  0         -37 shift  none      open   4,569 um2   ``r03_partition_signoff``
4      both, flat   route       -42.5      -433.9    -22.4      none      0      28,666 um2  ``r04_flat_analysis``
5      frl_chan     groute      n/a        n/a       n/a        565 over  n/a    n/a         ``r05_second_pass``
                                                                374
5      frl_chan     route       +34.6      0         +10.5      none      0      4,640 um2   ``r05_second_pass``
5      frl_chan     sign-off    +32.8      0         +10.4      none      0      4,640 um2   ``r05_second_pass``
5      frl_cluster  groute      n/a        n/a       n/a        3,110     n/a    n/a         ``r05_second_pass``
                                                                over
                                                                2,884
5      frl_cluster  clock tree  -6.9       -12.9     -48.2      n/a       n/a    n/a         ``r05_second_pass``
5      frl_cluster  route       +44.6      0         +9.0       none      0      10,355 um2  ``r05_second_pass``
5      frl_cluster  sign-off    +10.1      0         +8.8       none      2      10,355 um2  ``r05_second_pass``
5      both, flat   route       +35.2      0         +2.8       none      0      28,915 um2  ``r05_second_pass``
6a     frl_cluster  placement   n/a        n/a       n/a        n/a       n/a    n/a         ``r06_power_grid``
6a     frl_cluster  groute      n/a        n/a       n/a        2,948     n/a    n/a         ``r06_power_grid``
                                                                over
                                                                2,542
6b     frl_cluster  groute      -268.4     -6,755    +8.2       none      n/a    n/a         ``r06_power_grid``
6c     frl_cluster  route       -151.5     -1,704    +7.0       none      1      10,053 um2  ``r06_power_grid``
6d     frl_cluster  route       -60.8      -119      +7.7       none      0      10,044 um2  ``r06_power_grid``
6e     frl_cluster  groute      -96.1      -666      +1.5       none      n/a    n/a         ``r06_power_grid``
6f     frl_cluster  groute      n/a        n/a       n/a        750% at   n/a    n/a         ``r06_power_grid``
                                                                corridor
6g     frl_chan     route       +23.1      0         +12.9      none      0      4,597 um2   ``r06_crossings``
6g     frl_cluster  route       -64.0      -74.7     +0.1       none      0      9,952 um2   ``r06_power_grid``
6g     frl_cluster  sign-off    -48.4      -85.5     -0.6       none      n/a    9,952 um2   ``r06_power_grid``
6i     frl_cluster  eco         n/a        n/a       n/a        none      23     n/a         ``r06_power_grid``
6l     frl_cluster  route       +9.0       0         +3.9       none      0      10,044 um2  ``r06_power_grid``
6l     frl_cluster  sign-off    -31.7      -31.7     met        none      n/a    10,044 um2  ``r06_power_grid``
6r     frl_chan     sign-off    +24.0      0         +12.6      none      0      4,597 um2   ``r06_power_grid``
6r     frl_cluster  route       +20.5      0         +6.7       none      0      10,065 um2  ``r06_power_grid``
6r     frl_cluster  sign-off    +31.6      0         +6.6       none      2      10,065 um2  ``r06_power_grid``
6r     both, flat   route       +43.8      0         +2.1       none      0      n/a         ``r06_power_grid``
7a     frl_cluster  route       +33.6      0         +3.4       none      0      10,055 um2  ``r07_release``
7b     frl_cluster  route       +54.2      0         +2.3       none      0      9,642 um2   ``r07_release``
7c     frl_cluster  route       +77.5      0         +2.9       none      0      9,654 um2   ``r07_release``
7d     frl_cluster  route       +75.1      0         +4.8       none      0      9,629 um2   ``r07_release``
7e     frl_cluster  route       n/a        n/a       n/a        none      203    n/a         ``r07_release``
7f     frl_cluster  route       +4.9       0         +2.9       none      0      9,781 um2   ``r07_release``
7f     frl_cluster  sign-off    +14.6      0         +0.3       none      n/a    9,781 um2   ``r07_release``
7g     frl_cluster  route       +65.7      0         -0.7       none      0      9,696 um2   ``r07_release``
7h     frl_cluster  route       +65.7      0         +1.9       none      0      9,683 um2   ``r07_release``
7r     frl_chan     sign-off    +23.0      0         +11.7      none      0      4,597 um2   ``r07_release``
7r     frl_cluster  sign-off    +18.1      0         +6.3       none      0      9,653 um2   ``r07_release``
7i     frl_chan     route       +22.9      0         +12.1      none      0      4,591 um2   ``r07_release``
7j     frl_chan     eco         +22.5      0         +12.0      none      0      4,597 um2   ``r07_release``
7s     frl_chan     sign-off    +23.4      0         +11.7      none      0      4,597 um2   ``r07_release``
7s     frl_cluster  route       +41.4      0         +3.2       none      0      10,034 um2  ``r07_release``
7s     frl_cluster  sign-off    +54.1      0         +4.1       none      0      10,034 um2  ``r07_release``
7s     both, flat   route       +59.6      0         +3.2       none      0      n/a         ``r07_release``
8a     frl_cluster  groute      +6.0       0         +2.4       none      n/a    n/a         ``r08_release``
8a     frl_cluster  route       +13.7      0         +1.7       none      0      n/a         ``r08_release``
8b     frl_cluster  groute      +50.1      0         -5.7       none      n/a    n/a         ``r08_release``
8b     frl_cluster  route       +69.0      0         +4.2       none      0      9,710 um2   ``r08_release``
8r     frl_chan     sign-off    +23.4      0         +11.7      none      0      4,597 um2   ``r08_release``
8r     frl_cluster  route       +69.0      0         +4.2       none      0      9,710 um2   ``r08_release``
8r     frl_cluster  sign-off    +80.0      0         +4.1       none      0      9,710 um2   ``r08_release``
8r     both, flat   route       +69.2      0         +4.4       none      0      n/a         ``r08_release``
9a     frl_cluster  eco         n/a        n/a       n/a        667 over  582    n/a         ``r09_eco``
9b     frl_cluster  eco         +1.5       0         +4.5       456 over  0      n/a         ``r09_eco``
9c     frl_cluster  eco         +19.4      0         +4.6       559 over  0      n/a         ``r09_eco``
9d     frl_chan     eco         +23.3      0         +10.2      322 over  0      n/a         ``r09_eco``
9d     frl_cluster  eco         +43.0      0         +5.5       513 over  0      n/a         ``r09_eco``
9d     both, flat   eco         -12.4      0         +4.1       n/a       n/a    n/a         ``r09_eco``
9e     both, flat   eco         +11.0      0         +4.3       n/a       n/a    n/a         ``r09_eco``
9r     frl_chan     eco         +24.2      0         +11.3      391 over  0      4,667 um2   ``r09_eco``
9r     frl_chan     sign-off    +24.4      0         +11.1      none      0      4,667 um2   ``r09_eco``
9r     frl_cluster  eco         +43.6      0         +4.2       386 over  0      9,899 um2   ``r09_eco``
9r     frl_cluster  sign-off    +65.5      0         +4.3       none      0      9,899 um2   ``r09_eco``
9r     both, flat   eco         +11.0      0         +4.3       n/a       n/a    n/a         ``r09_eco``
10a    frl_chan     placement   +36.3      0         n/a        n/a       n/a    6,982 um2   ``r10_folded``
10a    frl_cluster  synthesis   n/a        n/a       n/a        n/a       n/a    n/a         ``r10_folded``
11f    both, flat   route       +11.0      0         +4.3       n/a       n/a    n/a         ``r11_flat_gaps``
12a    frl_chan     route       +36.3      0         +14.4      n/a       0      n/a         ``r12a_clock_gates``
12a    frl_cluster  route       -75.2      -219.5    +8.6       n/a       0      n/a         ``r12a_clock_gates``
12b    frl_chan     sign-off    +24.3      0         +12.8      n/a       0      4,441 um2   ``r12b_enables``
12b    frl_cluster  route       +50.8      0         +1.3       n/a       0      n/a         ``r12b_enables``
12b    both, flat   route       +84.2      0         -3.8       n/a       n/a    n/a         ``r12b_enables``
12c    frl_chan     route       +8.7       0         +8.6       n/a       0      n/a         ``r12c_scan_enable``
12c    frl_cluster  route       +44.1      0         +2.1       n/a       0      n/a         ``r12c_scan_enable``
12c    both, flat   route       +78.7      0         +2.2       n/a       n/a    n/a         ``r12c_scan_enable``
12e    frl_chan     route       +13.7      0         +13.3      n/a       0      n/a         ``r12d_clock_feeds``
12e    frl_cluster  eco         +23.2      0         +3.2       n/a       0      n/a         ``r12d_clock_feeds``
12e    both, flat   route       +27.7      0         +3.1       n/a       n/a    n/a         ``r12d_clock_feeds``
12f    frl_cluster  eco         +60.2      0         +7.2       n/a       0      9,210 um2   ``r12f_failing_paths``
12f    both, flat   route       +62.8      0         +3.8       n/a       n/a    n/a         ``r12f_failing_paths``
12r    frl_chan     sign-off    +13.7      0         +13.2      n/a       0      4,394 um2   ``r12r_release``
12r    frl_cluster  sign-off    +77.7      0         +6.7       n/a       0      9,210 um2   ``r12r_release``
12r    both, flat   route       +62.8      0         +3.8       n/a       n/a    n/a         ``r12r_release``
13a    frl_chan     sign-off    +36.5      0         +10.3      n/a       0      4,416 um2   ``r13a_ring_reset``
13a    frl_cluster  route       +27.7      0         +2.3       n/a       0      n/a         ``r13a_ring_reset``
13a    both, flat   route       +42.1      0         +2.3       n/a       n/a    n/a         ``r13a_ring_reset``
13a2   frl_cluster  sign-off    +81.1      0         -14.7      n/a       n/a    n/a         ``r13a_ring_reset``
13a2   both, flat   route       +69.4      0         -3.7       n/a       n/a    n/a         ``r13a_ring_reset``
13b    frl_cluster  sign-off    +33.0      0         +1.5       n/a       n/a    9,379 um2   ``r13a_ring_reset``
13b    both, flat   route       +42.1      0         +2.3       n/a       n/a    n/a         ``r13a_ring_reset``
13r    frl_chan     sign-off    +36.5      0         +10.3      n/a       0      4,416 um2   ``r13r_release``
13r    frl_cluster  sign-off    +33.0      0         +1.5       n/a       0      9,379 um2   ``r13r_release``
13r    both, flat   route       +42.1      0         +2.3       n/a       n/a    n/a         ``r13r_release``
14a    frl_chan     sign-off    +36.5      0         +13.1      n/a       0      4,414 um2   ``r14a_line_count``
14a    frl_cluster  sign-off    +81.8      0         +1.7       n/a       0      9,178 um2   ``r14a_line_count``
14a    both, flat   route       +68.7      0         +3.5       n/a       n/a    n/a         ``r14a_line_count``
14r    frl_chan     sign-off    +36.5      0         +13.1      n/a       0      4,414 um2   ``r14r_release``
14r    frl_cluster  sign-off    +81.8      0         +1.7       n/a       0      9,178 um2   ``r14r_release``
14r    both, flat   route       +68.7      0         +3.5       n/a       n/a    n/a         ``r14r_release``
=====  ===========  ==========  =========  ========  =========  ========  =====  ==========  =======================
