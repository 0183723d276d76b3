Integration notes
=================

The cluster is hardened as one block, ``frl_cluster``, with the four
channel partitions inside it. You place it with its outline, pins and bump
pads as delivered, and connect it as follows.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. In the shift mode both run at 100 MHz. Both resets are active low
and may be asserted asynchronously; each level synchronises them. Release
``ring_rst_n`` and ``rst_n`` in any order. The links are ignored until the
core has loaded its configuration, at most 40 core cycles after the core
reset ends.

Configuration
-------------

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*`` after passing
the top's node and the four channel nodes. Your controller must keep one
command outstanding, wait for its response, and rewrite every core register
after a ring reset, because the first write after a ring reset loads the
whole set. Do not reset the ring while a write response is outstanding.

Links and lanes
---------------

Each ``rx_l*`` port takes at most two words in any three cycles. Each
``tx_c*`` port sends words at its channel's rate, marked by ``valid``. The
neighbour bus passes from ``nbr_xbar_in`` to ``nbr_xbar_out`` in exactly
three cycles.

Port budgets
------------

==================  =============  ===============================
ports               budget         counted from
==================  =============  ===============================
``rx_*``            400 ps input   the mean clock arrival
``tx_*``            450 ps output  the mean clock arrival
``nbr_xbar_*``      500 ps         the mean clock arrival
``ring_*``          4 ns           the ring clock's mean arrival
``scan_*``          4 ns           the shift clock
==================  =============  ===============================

Power
-----

Supply enters from bumps on a 50 um pitch onto M9, VDD and VSS alternating.
M8 and M9 carry supply only, and the block's signals stay on M7 and below.
