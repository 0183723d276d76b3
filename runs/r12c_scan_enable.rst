Run 12c: inferred gates opened by scan_en
=========================================

Run 12c laid out both levels at commit ``cac8c52``, which joins the
inferred gates' test enable to ``scan_en``. The packet store's gates of the
RTL keep ``test_mode``, since they apply their enable again behind the
gate. With ``test_mode`` alone at 1 every register then loads only when
its enable asks, as in the RTL, and while the chains shift every gate is
open.

Results
-------

================================  ========  ========
figure                            run 12b   run 12c
================================  ========  ========
frl_chan flow setup, SS (ps)      +28.7     +8.7
frl_chan flow hold, FF (ps)       +16.3     +8.6
frl_cluster flow setup, SS (ps)   +50.8     +44.1
frl_cluster flow hold, FF (ps)    +1.3      +2.1
bus wires outside the corridor    0         5
flow skew across levels (ps)      75.8      93.3
flat skew (ps)                    95.9      98.4
flat skew, coupling bound (ps)    108.8     115.9
flat setup, coupling bound (ps)   +37.5     -15.7
================================  ========  ========

The partition's worst setup paths were its input registers ``in_data``,
whose budget counts from the mean clock arrival: the gated branches arrive
later than the free ones, which moves the mean away from the port
registers. Its registers arrived over 24.3 ps at SS.

The five wires outside the corridor belonged to two hops at its edges.
Spine bit 0's hop, between its register and the exit inverter, both inside
the corridor, was laid on an M7 track 0.26 um west of it, one track beyond
the register's pins at an inset of 1.5 um. Spine bit 299's scan buffer had
been legalized past the corridor's east edge, and the hop's wire followed
it to that pin.

The skew across the hierarchy came from the clock feeds. The flow's report
gave, at SS:

::

  final: slow  top      earliest  397.0  latest  489.0
  final: slow  u_chan0  pin  224.8  earliest  467.0  latest  490.3
  final: slow  u_chan1  pin  185.0  earliest  427.2  latest  450.5
  final: slow  u_chan2  pin  204.2  earliest  446.4  latest  469.7
  final: slow  u_chan3  pin  182.4  earliest  424.6  latest  447.9

The top's earliest point was an FEC buffer's clock pin, fed 40 ps before
its aim of 447 ps, and the partitions' pins stood 30 ps late to 13 ps early
of their aim of 195 ps. The chooser offered each candidate source with the
fewest repeaters that its distance needs, so a source whose line came too
early could not be made later. The top's own registers spread over 45 ps.

Fixes in run 12d: bus registers 2.5 um inside the corridor's edges, each
scan buffer on the corridor's side of its register, and each clock feed
offered with one and two more repeaters than its length needs, until one
comes within 8 ps.
