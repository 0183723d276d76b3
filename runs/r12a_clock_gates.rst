Run 12a: inferred clock gates at both levels
============================================

Run 12a is the first layout of release 1.2, both levels from main's RTL
at commit ``88c5e60`` with the synthesis change of that commit alone:
every enable of eight or more register bits became a kit ``ICGx2`` gate,
none behind the packet store's own gates. The flow's scan swap joined each
gate's test enable to ``test_mode``. Power comes from ``signoff run
--only power`` on each routed level, in scratch folders, and the split from
``scripts/power_split.tcl`` and ``scripts/power_split.py`` on those runs.

Synthesis and layout
--------------------

===========================  ==========  ==========  ===========  ===========
figure                       frl_chan    frl_chan    frl_cluster  frl_cluster
                             run 10a     run 12a     run 10a      run 12a
===========================  ==========  ==========  ===========  ===========
synthesized cells            23,487      15,186      48,441       39,939
inferred clock gates         0           615         0            875
placed utilization           49%         46.3%
===========================  ==========  ==========  ===========  ===========

Most of the gates held eight bits, so a second synthesis the same day took
``ICGx2`` with its own drive as the limit: 222 gates for the partition and
553 for the top, some 13 bits each, which is what run 12a laid out. The
enables' multiplexers went with the gates, which is where the cells went.

At the partition's final stage setup was +36.3 ps at SS and hold +14.4 ps
at FF, with 51% utilization. The top's global route missed setup by
112.3 ps at four pins alone, ``u_chanN/scan_en``::

  u_chan0/scan_en (frl_chan)            619.96  732.26 -112.30 (VIOLATED)
  u_chan1/scan_en (frl_chan)            611.55  718.59 -107.04 (VIOLATED)

The flow's mode times the scan controls at 1 GHz so that repair builds
their trees. With a whole cycle of slack in the partition, repair had strung
``scan_en``'s buffers into one chain of 15 buffers and 714 ps, and the
partition's view then asked for ``scan_en`` 547 ps before the edge,
against 416 ps in release 1.1. Run 12b gives the partition's scan controls
half a cycle in the flow's mode.

Power
-----

======================  ===========  ===========  =============  =============
figure (mW)             frl_chan     frl_chan     frl_cluster's  frl_cluster's
                        release 1.1  run 12a      own, 1.1       own, run 12a
======================  ===========  ===========  =============  =============
power                   21.546       17.756       52.150         44.568
SRAMs                   12.219       12.171       12.538         12.667
logic                   9.327        5.585        39.612         31.901
goal for logic          7.00                      31.7
======================  ===========  ===========  =============  =============

The partition's staging queue fell from 2.593 to 0.675 mW and the clock
buffers from 2.337 to 1.433 mW. The top's register clock pins fell from
14.261 to 7.412 mW, and its clock buffers from 7.427 to 6.439 mW, although
the tree holds 1,505 cells against 689: the tree builder puts a buffer
behind each gate. The top missed its goal by 0.2 mW. The registers left
ungated in the top were led by 512 mask bits, 512 corrected word bits and
128 write data bits of the memory test, each loaded in every cycle in the
RTL with no enable and holding its value under the workload or between
reads. Run 12b gives them an enable.

The top's power split read no power for the partitions, since the scratch
run found no partition run, and its total therefore missed the sign-off's
by the four partitions; every other figure agreed.

Not checked in this run: the sign-off beyond power, flat timing and the
drop.
