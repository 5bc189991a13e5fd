.. ==========================================================================
.. runs/tp-rt4.rst
.. Top long nets, pin order and the column stage
.. ==========================================================================

==============================================================
tp-rt4: top long nets, pin order and the column stage
==============================================================

1 Cause
=======

In tp-rt3 the spine's paths read +51.6 ps at placement and -195 ps on the
global route, and the routing stage's repair then added 12,177 buffers and
resized 24,015 cells. Two things lay behind the gap. Placement estimates
took the platform's one mean wire (32 ohm/um) for every net, while the global
route put long spine nets partly on M2 (46 ohm/um). And repair built the
long nets from INVx2 and INVx3 repeaters, which leave slews of 80 to 125 ps
on 15 to 25 fF. The worst path on the global route of tp-rt3's placement
shows both (slow corner, ideal clocks):

.. code-block:: text

   10.0   68.3   42.9  223.2 ^ rebuffer5869/Y (INVx2_ASAP7_75t_L)
   17.8  109.1   59.7  321.6 ^ rebuffer5871/Y (INVx2_ASAP7_75t_SL)
   25.4  125.5   78.0  631.1 v rebuffer5876/Y (INVx2_ASAP7_75t_SL)
   28.5   87.0   71.2  918.2 v load_slew4036/Y (BUFx3_ASAP7_75t_SL)
                      -56.3   slack (VIOLATED)
   net4036 global route wire length: 135.66um, of which M2 51.87um

The scan outputs missed their 1.0 ns bound because chains 0 to 7 ended on
the west edge, up to 700 um from slice 7, and ``rst_sf_n`` entered on the
west edge, 480 um of wire from ``bi_valid``.

2 Fix
=====

The flow was changed as follows, and each step was judged at placement and
on the global route before detailed routing.

- Estimates foretell extraction from the kit's rules, layer by layer. The
  same placement then read -17.1 ps, against -12.2 ps on its global route.
- Nets whose pins span more than 120 um are held to M4 to M7, get repeaters
  at most 150 um apart, and every setup repair leaves out BUFx2, BUFx3 and
  INVx1 to INVx3. With a spacing of 80 um and the small cells freed after
  the first repair (layout A below), the global route read -129.5 ps after
  the tree. With the small cells left out of every setup repair and a
  spacing of 150 um (layout B, judged as trial tp-pl4), it read -45.6 ps.
- Every port is placed from the pin order file in the floorplan. Each
  slice's scan ports stand on the die edge beside that slice, and
  ``rst_sf_n`` enters on the north edge beside ``bi_valid``, with each
  fabric port's ready and valid at the end of its group nearest it.
- Both ECO passes now repair on extracted wires.
- The RTL's column stage (second broadcast register per column, victim and
  acknowledge registers per slice) was synthesized, and its registers are
  placed by name: each column's copy in a box 60 um wide at the middle of
  its column between the interface bands, and each slice's victim and
  acknowledge registers in its interface band (layout C).

3 Results
=========

The figures at the slow corner (setup) and the fast corner (hold) are
listed below. Placement and the clock tree are read on estimates, the global
route on its routes, before the routing stage's repair.

============================== ============ ============ ============ ============
Figure                         tp-rt3       Layout A     Layout B     Layout C
============================== ============ ============ ============ ============
RTL                            0c0ad1c      0c0ad1c      0c0ad1c      4e873b7
Setup, placement               +51.6 ps     +4.2 ps      +35.3 ps     +72.8 ps
Setup, clock tree              -            -1.0 ps      +0.4 ps      +11.6 ps
Setup, global route            -195 ps      -129.5 ps    -45.6 ps     +12.6 ps
Setup TNS, global route        -            -8.12 ns     -0.81 ns     0
Hold, global route (fast)      -            -7.1 ps      +4.5 ps      +1.1 ps
Setup after its repair         -            -127.9 ps    -46.1 ps     +15.1 ps
Hold after its repair (fast)   -            +11.2 ps     +10.3 ps     +10.3 ps
Setup, extracted, before ECO   -65.2 ps     -56.8 ps     -            open
============================== ============ ============ ============ ============

Layout A reached the ECO, whose first extraction read -56.8 ps and 137 slew
violations. Its functional pass reopened 17,124 nets and was stopped for
layout C. In layout A the port paths that had failed were met on the
global route: ``scan_out[4]`` +224 ps (tp-rt3: ``scan_out[7]`` -37.7 ps),
``bi_valid`` +155.7 ps (tp-rt3: -26.1 ps), and the tightest reset path,
``rst_sf_n`` to ``fab0_req_ready``, +29.8 ps.

The top's cells by class are listed below. Taps are those of the spine's
rows.

============== ======== ======== ======== ======== ======== ======== ======== ========
Class          Synth.   A place  A tree   A route  C synth. C place  C tree   C route
============== ======== ======== ======== ======== ======== ======== ======== ========
Logic          14,567   14,552   14,572   14,572   18,183   18,296   18,332   18,332
Repeaters      91       7,567    8,255    8,255    91       4,965    4,970    4,970
Clock tree     0        0        876      876      0        0        1,060    1,060
Hold           0        0        2,126    4,514    0        0        2,272    4,509
Ties           2        2        2        2        2        2        2         2
Taps           0        2,411    2,411    2,411    0        3,170    3,170    3,170
Total          14,660   24,532   28,242   30,630   18,276   26,433   29,806   32,043
============== ======== ======== ======== ======== ======== ======== ======== ========

tp-rt3 held 43,700 cells after routing, with 13,795 load_slew and 7,769
rebuffer cells.

4 Floorplan check
=================

The floorplan check passed on layout A's placement, with 678 ports listed,
none misplaced and none out of order. A copy of that placement with
``fab2_req_valid`` moved to the west edge fails it:

.. code-block:: text

   FAIL  pin_sides              misplaced: 1 fab2_req_valid
   FAIL  pin_order              out of order: 1 fab2_req_valid

5 Open
======

- Layout C was routed with no router marker, reading +15.0 ps of setup and
  +10.3 ps of hold on the global route's estimates. Its ECO, fill and
  sign-off were not complete when this record was written, so no extracted
  or sign-off figure stands for the column stage yet.
- The spine grew from 42.12 to 54.54 um (die 727.1 x 294.3 um), because the
  floorplan counts every slice net west of the centre, and the column
  copies of columns 0 and 1 now count apart although they cross only their
  own column. The count should take the column stage into account.
- In layout B the hold repair on the global route took setup TNS from
  -0.81 ns to -5.97 ns while the worst slack held, and it was not followed
  further.
- The slice's view still has REQ_DEPTH = 4. Its pins are unchanged.
