Run 12b: enables for the top's idle registers and a scan enable tree
====================================================================

Run 12b laid out both levels at commit ``9e46dd1`` with three changes to
run 12a:

* the partition's scan controls arrive half a cycle late in the flow's
  mode, so that repair builds ``scan_en`` a tree and not a chain
  (``4e5449b``);
* the front end's mask loads only while a correction is in it or
  arriving, its corrected word only when a read returns, and the memory
  test's write data only while the test runs (``a0635a4``);
* a bus register whose chain goes on to a flop outside the corridor's x
  range passes it through a buffer beside it (``9e46dd1``).

All bench runs passed on the changed RTL before layout (``signoff run
--only lock,design,bench``, 16 of 16 items).

Results
-------

The partition's view now asks for ``scan_en`` 148 ps before the edge, not
547 ps, and the top met setup in the flow by +50.8 ps. The whole sign-off
of the partition ran in a scratch folder; the top had its power alone and
flat timing.

==============================  ========  ========  ==========  ===========
figure                          run 12a   run 12b   goal        release 1.1
==============================  ========  ========  ==========  ===========
frl_chan logic power (mW)       5.585     6.028     7.00        9.327
frl_cluster own logic (mW)      31.901    29.208    31.7        39.612
frl_chan sign-off setup (ps)              +24.3                 +24.4
frl_chan sign-off hold (ps)               +12.8                 +11.1
frl_cluster flow setup (ps)     -75.2     +50.8
frl_cluster flow hold (ps)      +8.6      +1.3
==============================  ========  ========  ==========  ===========

Failures
--------

The partition's sign-off failed gate-level simulation in one run on the
routed netlist, from every start::

  FAIL  gatesim      21 of 22 items passed, 710 s
        fail final/test=ring_reset: fails from seed1, seed2, seed3, ones:
        BENCH FAIL: stopped after 20 errors

The ring reset run checks both levels' nodes and cores with ``test_mode``
at 1. The scan swap had joined every inferred gate's test enable to
``test_mode``, so with ``test_mode`` at 1 every gate stood open. An
inferred gate keeps no hold multiplexer behind it, unlike the packet
store's gates of the RTL, so its registers loaded in every cycle. The
synthesized netlist, whose gates' test enable is still tied low, passed.
Run 12c joins the inferred gates to ``scan_en``.

Flat timing failed on three counts: hold at FF by 3.8 ps from
``scan_in[4]`` to a crossbar flop's scan input, and 7.1 ps with the
coupling bound; and the core clock skew with the coupling bound, 108.8 ps
against 100 ps (95.9 ps without it, against 80.0 ps in release 1.1). The
top's FEC buffers and partitions were fed their clocks up to 40 ps off their
aim, which run 12d mends.

The partition's record check failed as it must before ``--record``, on
power, cells, area and wire length.
