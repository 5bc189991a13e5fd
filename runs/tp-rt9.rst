.. ==========================================================================
.. runs/tp-rt9.rst
.. Cause of the flat timing miss of release 1.1, and two repairs tried
.. ==========================================================================

=======================================================================
tp-rt9: the shift pass read the ports against another reference
=======================================================================

1 Question
==========

Flat timing of release 1.1 (ck-4, record tp-so6.rst) missed hold by 0.2 ps
in shift mode at the fast corner, on the path from ``scan_in[8]`` into
``g_ingress[0].u_ingress.skid_data[76]/SI``, where the top's own sign-off
read +5.2 ps. The ECO's shift pass repairs exactly these paths, with a
7 ps margin. This record finds why it left the path short, and keeps the
two repairs that were tried and dropped. All figures are at the fast
corner in shift mode.

2 Port paths, flat against the top alone
========================================

The top of tp-so5 was timed twice with sign-off's own netlists and
parasitics: alone, with the slice's fast view, and flat, with every slice
netlist and its parasitics under its instance. The worst hold slack from
each of the 365 input ports was compared. Every clk_sf port path read
4.5 ps less in the flat netlist (mean 4.2 ps over all ports, hclk ports
unchanged), so the fault is common to the ports and not one path's:

.. code-block:: text

   port                alone     flat
   scan_in[8]          +4.31    -0.19   (SI of the first flop of chain 8)
   fab1_req_data[34]   +8.79    +4.29
   fab1_req_data[41]   +9.92    +5.42
   fab1_req_data[66]  +11.79    +7.29

3 What the ECO's shift pass saw
===============================

The port budgets count from the register whose clock arrival lies nearest
to clk_sf's mean (sign-off's SDC procedure, which the constraints source). The
ECO loads both corners, and with both loaded the procedure takes the register
nearest to the mean at both. Read again on the 6_eco database of tp-so5:

.. code-block:: text

   corners loaded   reference register                         early arrival   scan_in[8] path
   slow and fast    g_ingress[1].u_ingress.head_data[68]       326.92 ps       +28.4 ps
   fast alone       g_ingress[3].u_ingress.head_data[35]       303.33 ps        +4.8 ps

The pass therefore read every port path 23.6 ps better than a session of
the fast corner alone, as sign-off runs, and found only two endpoints
under its margin, where at the fast corner alone five were under it. The
top's sign-off took a third register (311.7 ps) and flat timing a fourth
(306.4 ps), since its mean takes in the slices' registers. Against the
flat reading the fast-corner session was still 5.0 ps high on this path
(+4.8 against -0.2 ps).

4 Repairs tried
===============

==== ========================================= ===========================================
Try  Change                                    Outcome
==== ========================================= ===========================================
1    Both corners, port margin 7 + 6 ps        12 hold cells in place of 8. The reference
                                               stayed 23.6 ps late, so the path still read
                                               +39 ps; stopped before sign-off
2    Fast corner alone, the repair's own hold  223 hold cells and 61 resizes, most on
     pass at 7 ps                              ingress data paths, to a worst slack of
                                               21.5 ps, where 5 endpoints were under the
                                               margin; the top's area goal had 2.4 um2
                                               left, so the run was stopped
2b   As 2, at 7 + 6 ps                         310 hold cells and 80 resizes for 17
                                               endpoints; stopped
3    Fast corner alone, delay cells in front   18 cells (one HB4, three HB2 and fourteen
     of each endpoint under 7 + 6 ps, chosen   HB1, 1.1 um2), every port path at +13.1 ps
     by the shortfall, up to six rounds        or more in the flow's reading; kept
==== ========================================= ===========================================

The repair's hold pass kept working on endpoints well above its margin in
try 2 (iterations at a worst slack of 13.1 and 18.5 ps), so the pass that
was kept places its own cells and times the result after each round. Its
6 ps over the flow's margin is the 5.0 ps by which the fast-corner session
read scan_in[8]'s path above flat timing, rounded up. The layout of try 3
is run tp-so7 (record tp-so7.rst).
