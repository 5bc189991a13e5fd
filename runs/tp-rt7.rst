.. ==========================================================================
.. runs/tp-rt7.rst
.. Release 1.1 top with buffered scan links, equivalence lost at a chain end
.. ==========================================================================

===================================================================
tp-rt7: buffered scan links, SIGNOFF FAIL on equivalence
===================================================================

1 Run
=====

The top was built from the clock tree on with the flow of commit bead8b5
(scan links buffered evenly, sizing alone at global route), on the
placement of tp-rt6. Sign-off ran first on a subset (parasitics, slack,
clocks, electrical), which passed, and then whole, which was stopped once
two checks had failed.

2 Figures
=========

The top's cells by class and their area (um2):

============ ================= ================= ================= =================
Class        Placement         Clock tree        Route             Final
============ ================= ================= ================= =================
Logic        18,450  3,775.3   18,481  3,789.7   18,633  3,887.6   18,633  3,887.6
Repeaters    5,754   582.0     5,596   566.5     5,443   625.0     5,576   641.0
Clock tree   0       0.0       1,092   137.2     1,092   137.2     1,092   137.2
Hold         0       0.0       363     27.3      1,479   95.3      1,600   102.4
Without taps 24,377  4,364.8   25,705  4,528.3   26,820  4,752.7   27,074  4,775.9
============ ================= ================= ================= =================

Sign-off's subset read setup +35.7 ps (func and sf_off), hold +8.9 ps
(func), +8.4 ps (sf_off) and +6.2 ps (shift), port skew 35.6 ps, clock skew
108.3 ps and a mean clk_sf arrival of 565.3 ps at the slow corner. On this
layout the flow's extraction read at most 5.8 ps more hold slack than
sign-off's parasitics (median 0.6 ps over 7,533 endpoints).

3 Failures and their causes
===========================

.. code-block:: text

   FAIL  crossings    9 of 12 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ahb_regs.copy_merges[0] (hclk) to u_pwr_ack_sync.meta (clk_sf)
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 7310 registers' next states differ from the synthesised netlist: u_pwr_ack_sync.meta

The restitch had changed the function. At placement, repair had buffered
the output of chain 9's last flop (``u_ahb_regs.pwr_ack_held``) with one
buffer for both its functional load, the first stage of the
acknowledge's synchroniser, and ``scan_out[9]``. The restitch took that
buffer for the port's own and moved its input to the new last flop, so the
synchroniser sampled ``copy_merges[0]``. The link buffers were also
inserted on whole nets, so a link buffer could carry functional loads of
the flop that drives the link.

4 What changed next
===================

When the buffer at a chain's end drives anything besides the port, the
port gets a buffer of its own and the old one stays with its loads. Each
link buffer drives only the pin at the link's far end. The top was built
again from the floorplan (tp-so5).
