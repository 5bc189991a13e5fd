.. ==========================================================================
.. runs/tp-pl1.rst
.. First floorplan and placement of the top
.. ==========================================================================

==================================
tp-pl1: first placement of the top
==================================

1 Run
=====

The top's netlist from synthesis at commit 87dd558 (14,174 cells, 5,181
registers) was taken through the floorplan, the power grid, the scan swap,
placement, stitching of chains 8 and 9 and setup repair at the slow corner.
The slice's abstract came from its own flow at five ways (174.53 x 117.72
um). It was built twice during the run with the same outline, and the
second build's timing view is the one of section 4. Timing is on placement
estimates with ideal clocks, so every figure at a slice pin rests on the
slice's timing view.

2 Floorplan
===========

The die follows from the slice outline, the channels and the spine, as
derived below.

============================== ==========================================
Figure                         Value
============================== ==========================================
Slice outline                  174.528 x 117.720 um
Channels                       8.208 um (19 steps of 0.432 um)
Edge margins                   2.16 um
Nets of the western slices     1,065 (the request broadcast counted once)
M4 and M6 tracks               36.5 per um of spine height
Spine at 70% of those tracks   1,065 / (0.7 x 36.5) = 41.7, so 42.12 um
Die                            727.056 x 281.880 um
============================== ==========================================

The spine came out 8 um below the plan's 50 um because the western slices
carry 1,065 nets, not the 1,300 that the plan estimated. The die is larger
than the plan's 660 x 265 um because the slice outline grew with the fifth
way.

3 Decisions
===========

The first placement missed clk_sf on three kinds of path.

- **Slice inputs from the centre.** ``u_router.spine_valid[3]`` drove
  ``u_slice_0/req_valid[3]`` from the router at the centre, 300 um away.
  The slice's view asks for the input 376 ps before the edge (its clock
  latency and setup), so the path had 595 ps and took 621 ps. The register
  that drives each slice input, found behind at most three inverters or
  buffers, now joins the slice's interface band. Its own input comes from
  the centre with the whole cycle.
- **Scan ports in the functional modes.** ``scan_out[3]`` and ``scan_out[7]``
  come from the eastern slices and leave on the west edge, 550 to 700 um
  away, against the 400 ps budget that the functional constraints give scan
  ports. Their nets are now held to M6 and M7, where a repeated wire is
  fastest.
- **Chain ends.** Chain 8's snake ended at the east end of the spine, and
  ``scan_out[8]`` read -5.1 ps. The band height of the snake is now chosen
  so that both ends of each chain lie at the west end, beside its ports.

The worst clk_sf endpoints of the first two changes, on the first build of
the slice's abstract, are listed below.

============================== ============ ============ ============
Endpoint                       First (ps)   Bands (ps)   Upper (ps)
============================== ============ ============ ============
scan_out[3]                    -290.8       -175.2       -34.1
scan_out[7]                    -261.6       -168.0       -21.1
u_slice_0/req_valid[3]         -26.6        met          met
Worst functional endpoint      -26.6        -1.2         +22.5
============================== ============ ============ ============

4 Results
=========

The second build of the slice's abstract gives ``scan_out`` 159 ps later
than the first (420 ps after the edge at slice 3, against 261 ps), so the
same flow reads these figures.

============================== ==========================================
Figure                         Value
============================== ==========================================
Placed instances               23,063 (taps, end caps and buffers included)
Cell area                      3,431 um2
Spine utilization              12.5% of 27,523 um2 of rows
Core utilization               81.9% (the slices included)
clk_sf WNS, TNS                -123.8 ps, -0.345 ns (scan ports only)
Worst functional clk_sf slack  +4.6 ps
hclk WNS to registers          +588 ps
Hold at the fast corner        +9.8 ps, before hold repair
Congestion                     tightest 2.3 um square at 116%, 2% of the
                               die over 100%, 150 tracks over 115%
Bumps                          7 VDD, 26 VDD_SF, 32 VSS
Grid                           VDD, VDD_SF and VSS each in one piece
Scan                           5,143 flops on chain 8, 34 on chain 9
============================== ==========================================

The clk_sf group reads:

.. code-block:: text

   scan_out[3] (output)                  570.00  693.79 -123.79 (VIOLATED)
   scan_out[7] (output)                  570.00  684.35 -114.35 (VIOLATED)
   scan_out[2] (output)                  570.00  625.91  -55.91 (VIOLATED)
   scan_out[6] (output)                  570.00  603.66  -33.66 (VIOLATED)
   scan_out[5] (output)                  570.00  587.62  -17.62 (VIOLATED)
   u_bi_merge.bi_data[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  918.54  913.99    4.55 (MET)

The floorplan check passed every item.

5 Open
======

- Every clk_sf miss is a slice's scan port in the functional modes, where
  the constraints give scan ports the fabric's 400 ps. From slice 3 the
  wire to the west edge takes 274 ps after the slice's own 420 ps. The
  layout cannot close it: the budget of scan ports in the functional modes,
  or the slice's scan_out timing, has to change. The layer range on these
  nets also depends on the router keeping to it.
- The asynchronous reset bound of 1.0 ns from ``hresetn`` also covers the
  paths to ``ahb_hreadyout`` and ``ahb_hrdata``, whose output budget is
  1.8 ns, so they read -1,248 ps in the path delay group.
- The early sign-off run on this placement stopped in sdc, exceptions and
  constrained because the slice's views had no typical corner. Its tap
  check passed. It has not been run again since the slice's flow added a
  typical view.
- A trial analysis of the drop, at an assumed 35 mW a slice drawn at one
  point of each slice, read 2.2% on VDD_SF, 2.9% on VSS and 0.7% on VDD,
  against 2.0%. Straps of 0.544 um on M7 moved VDD_SF by 0.1 point only.
  The figures are estimates, since a slice's current really spreads over
  all its M6 pins, and sign-off's IR check has not been run.
