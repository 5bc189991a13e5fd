.. ==========================================================================
.. runs/tp-rt10.rst
.. First layouts of the release 1.3 top: hold cells, ports, reset select
.. ==========================================================================

=========================================================================
tp-rt10 and tp-rt11: the repaired top laid out with release 1.1's flow
=========================================================================

1 Runs
======

Both runs built the top from the repaired RTL (79bfa5b) on the slice of
release 1.1, at four threads, in development builds.

* tp-rt10 used release 1.1's flow unchanged. It was stopped after the
  ECO's shift pass, since its hold cells already broke the bound.
* tp-rt11 added ``-hold_missed_only`` to every hold repair of the top
  (afcce47) and ran to GDS. Its sign-off, tp-so13, ran with
  ``--record``.

2 Hold cells
============

The cells of class hold (delay cells and the repair's hold buffers) by
stage:

=============== ============ ============ ============
Stage           Release 1.1  tp-rt10      tp-rt11
                (tp-so5)
=============== ============ ============ ============
Clock tree      379          751          432
Global route    1,485        2,861        550
First ECO pass  -            3,076        616
Final           1,625        -            622
=============== ============ ============ ============

In tp-rt10 the repair on the global route found 87 endpoints under the
7 ps margin and inserted 2,106 hold buffers. Traced to their endpoints,
505 sat in front of the snapshot bank, 705 in front of the merge's input
registers and 529 in front of the spine and column registers and the
response buffers, by a count of each cell's last load made for this
record (not flow/sf_top/hold_causes.tcl, so not comparable cause by cause
with tp-so5). The repair had padded ends that already met the margin.
With ``-hold_missed_only`` the same placement got 118 cells on the global
route, and the fast corner's worst hold in the flow stayed at 7.2 ps.

3 Sign-off of tp-rt11 (tp-so13)
===============================

tp-so13 failed three checks, and every other one passed, mutants,
power, IR and the goals (cell area 4,716.4 um2) among them:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed
         fail reset/rst_sf_n: in mode sf_off, rst_sf_n to u_power_ctrl.clamp[0]:
         stage 1 of 2 (u_power_ctrl.clamp[0]) must feed one flip-flop of its own
         clock and nothing else, and feeds nothing ... and 1195 more
   FAIL  slack        57 of 66 items passed
         fail hold/func/FF: -0.007108 ns, fab3_req_data[78] to
         g_ingress[3].u_ingress.skid_data[78]$_DFF_P_/D; 11 of 17325 endpoints miss
         fail hold/func/SS: -0.006082 ns, same path; 2 of 17325 endpoints miss
         fail removal/shift/FF: -0.000431 ns, rst_sf_n to u_sf_reset.meta_n/RESETN
   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
         the direction perpendicular to the M1 length' at (373.33, 152.14) in sf_top,
         (313.17, 138.11) in sf_top; stock blocks have none

The crossing: synthesis had mapped the reset synchroniser's select,
``test_mode ? rst_n : last_n``, as one OA222 whose third term
``rst_n | last_n`` is redundant. test_mode = 0 does not block that term, so
the raw rst_sf_n reached the synchronous reset of every clk_sf register,
and in sf_off, where the clamp registers' outputs are held constant, the
check found them as synchroniser stages that feed nothing. Release 1.1's
netlist had no such term.

The hold misses: the port budgets count from the register nearest
clk_sf's mean arrival. At the fast corner alone the flow put that
register at 350.5 ps (g_ingress[1]'s skid_data[10]) and sign-off at
331.7 ps (a column register of port 0), so the flow read every port path
about 20 ps better than sign-off:

==================================== ================= =============
Path, fast corner                    Flow, shift pass  Sign-off
==================================== ================= =============
fab3_req_data[78] to skid_data[78]   +16.1 ps          -7.1 ps
fab1_req_data[7] to skid_data[7]     +14.6 ps          -5.4 ps
fab1_req_data[16] to skid_data[16]   +15.7 ps          -5.2 ps
rst_sf_n to meta_n (removal)         +20.5 ps          -0.4 ps
==================================== ================= =============

The shift pass's port margin of 13 ps covered the 5.0 ps gap measured on
release 1.1's layout, where the padding also gave these paths more. 55
port endpoints read under 31 ps in the flow.

The two DRC markers lie in rows of the spine's logic, on 435 of the die's
2,175 windows. Each is a V0 inside a cell (an OAI21x1 of the merge at the
first, a BUFx4f of a response buffer at the second) under a pin on which
the router dropped a via to M2. The rule asks that M1 around each V0 have
exactly the V0's width, and the router's own M1 beside the via's
enclosure widens it. Read off tp-rt11's GDS of the top's cells:

.. code-block:: text

   V0 OAI21x1_ASAP7_75t_R   373.317 152.135 373.335 152.153
   M1 VIA_VIA12             373.320 152.116 373.338 152.138
   M1 sf_top                373.313 152.116 373.320 152.135   7 nm beside the pin
   M1 sf_top                373.313 152.153 373.320 152.174

The router keeps vias inside pins only on the layers that
``-via_in_pin_bottom_layer`` and ``-via_in_pin_top_layer`` name; the top's
route names none. Whether M1 there clears both markers was not tried.

4 Changes
=========

Commit e920dc0 writes the select as ``last_n | (test_mode & rst_n)`` with
the AND's output a kept net (last_n is low whenever rst_n is), and
raises the shift pass's port margin to the hold margin plus 24 ps. The
synthesized netlist then holds the AND2 into the select, and rst_sf_n
reaches only the two synchronisers, the port gates and that AND.

5 tp-rt12
=========

tp-rt12 built the top from e920dc0. Its synthesis held 18,423 cells
(18,577 before), and rst_sf_n reached only the synchronisers, the port
gates and the kept AND. The new placement gave 257 hold cells at the
clock tree. The ECO's shift pass found port endpoints down to +7.7 ps in
its reading and one scan input at -31.9 ps, and put in 339 port hold
cells to reach 31.0 ps. Its incremental route then left three markers,
and routing their nets anew left two, which stopped the stage:

.. code-block:: text

   violation type: Corner Spacing   srcs: net:port_net9780
       bbox = (707.6710, 153.2540) - (707.6880, 153.2610) on Layer M1
   violation type: Short            srcs: net:fab3_req_valid net:fab3_rsp_data[35]
       bbox = (603.5840, 164.9810) - (603.6160, 285.8030) on Layer M7

A trial outside the tree with four rounds of routing the nets anew, in
place of two, left the same two markers. The first lies at a port buffer
that the functional pass inserted, the second is a 121 um run of M7 that
two fabric nets share between the spine and the north edge. Neither was
traced further, and no layout of e920dc0 has reached sign-off.

6 tp-rt13 and its sign-off tp-so14
==================================

tp-rt13 took tp-rt12's database after the global route and ran the ECO
stages with the flow of 6378033, whose functional pass pads again (the
clock tree and the global route keep ``-hold_missed_only``). Its hold
cells by stage:

=============== ============
Stage           tp-rt13
=============== ============
Clock tree      257
Global route    342
First ECO pass  1,379
Final           1,543
=============== ============

The functional pass inserted 986 hold buffers, after which the shift pass
found fewer port endpoints under its 31 ps margin and put in 51 port hold
cells, whose route ended with no marker. The hold cell check counts 1,543
cells, 44 of them on scan inputs.

tp-so14, the sign-off of tp-rt13 with ``--record``, passed crossings, slack
(66 of 66), DRC (no marker on its 435 windows), mutants, power, IR and the
goals, and failed levels alone, because the slice's sign-off folder that
it read came from an earlier build of the sources:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
         fail sf_slice: build/signoff/sf_slice/report.json says PASS, but changed
         since: rtl/sf_reset_sync.sv

================================= ================= =================
Figure                            tp-so13 (tp-rt11) tp-so14 (tp-rt13)
================================= ================= =================
Setup, slow corner                +51.2 ps          +17.9 ps
Hold, fast corner (func, sf_off)  -7.1 ps           +11.6, +13.7 ps
Cell area, taps left out          4,716.4 um2       4,757.4 um2
Power                             178 mW            178.56 mW
Hold cells (on scan inputs)       622 (8)           1,543 (44)
================================= ================= =================

The worst setup path now runs from rst_sf_n to ``fab0_rsp_valid``, a
reset-gated output. The figures were recorded in runs/signoff.csv
(8ca7226), since setup slack moved by more than the record's 20 ps.
