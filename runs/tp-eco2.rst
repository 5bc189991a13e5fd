.. ==========================================================================
.. runs/tp-eco2.rst
.. Release 1.2 broadcast ECO on the release 1.1 top
.. ==========================================================================

=========================================================================
tp-eco2: the broadcast ECO, override behind the output register
=========================================================================

1 Run
=====

The ECO stage ``eco/sf_top_eco.tcl`` ran on release 1.1's final top,
rebuilt from e6dad9b with a DEF equal to the release run's, at 4 threads,
with the ECO script and patches of commit 2602fa1. The ECO top was then signed off in
full (29 checks passed). The levels check of that run failed only
because the slice's GDS of the trial build had been written again after
the slice's own sign-off, so the slice's power was left out (18.03 mW
for the cluster). With the slice's judged GDS restored, a run of the
checks that give the recorded figures (``--only levels, size, placement,
design, parasitics, slack, constrained, exceptions, power, routing,
clocks, goals, frozen, ir --record``) passed every check it ran except
goals, whose two bench figures come from the bench check that it left
out (the full run measured 4.000 lookups a cycle and 11 cycles). It gave
178.09 mW and wrote 13 figures to runs/signoff.csv under sf_top_eco.
The project's checks ran on
the ECO top's netlist and layout (``make checks-eco``).

2 What the ECO added
====================

The ECO's own report lists 71 cells, fill apart, where 80 are allowed.
Sign-off's frozen check counts the same 71 added cells, none moved,
removed or resized.

=========================== ===== ==============================================
Cells                       Count Place
=========================== ===== ==============================================
Mode bit and decode         14    Register block, beside the command request
Flag synchroniser           5     Beside the response crossbar, with the clk_sf
                                  reset's inverter and the flag's inverter
Flag flops and overrides    42    At each port's output register (9 or 10
                                  gates a port, port 2 with two inverting last
                                  drivers takes the complement terms)
Repeaters                   10    On the mode bit's wire and the flag's net
                                  (4, first round) and on new nets over the
                                  slices (6, second round)
Delay cells                 0
=========================== ===== ==============================================

The cells add 8.50 um2. 118 fill cells of the start were removed under the
new cells and 149 of the ECO's own prefix fill the gaps beside them. The
new flops joined the chains beside neighbours on the same clock net, so no
link crosses between a gated and an ungated branch and none needed a delay
cell:

.. code-block:: text

   chain 8 (clk_sf)   7,051 to 7,057 flops
   chain 9 (hclk)       255 to   256 flops
   new scan links, hold at the fast corner (flow extraction): 23.2 to 43.7 ps

The slow-corner path through the flag, from the synchroniser's second
flop into port 0's flag flop, arrives at 1,017.5 ps against 1,443.1 ps
required (flow extraction), through the flag's inverter and three
repeaters. The ECO's report finds no slew, capacitance or fanout violator
on a new net; its one slew violator, ``remap9085/A`` at 0.09 ps over, is
the start's own and also stands in the start's own reading.

3 Timing against release 1.1
============================

Sign-off's figures of the ECO top against release 1.1's (tp-so8) are
listed below.

========================= ============ ============
Figure                    Release 1.1  ECO top
========================= ============ ============
Setup, func, slow         +51.2 ps     +49.2 ps
Setup, sf_off, slow       +52.1 ps     +48.4 ps
Setup, shift, slow        +780.6 ps    +477.5 ps
Hold, func and shift, fast +11.6 ps    +11.7 ps
Hold, sf_off, fast        +12.2 ps     +12.1 ps
Flat hold, func, fast     +8.2 ps      +7.8 ps
Flat hold, sf_off, fast   +7.9 ps      +7.0 ps
Cell area, taps left out  4,798.0 um2  4,806.5 um2
Mean clk_sf arrival, SS   562.7 ps     562.9 ps
========================= ============ ============

The worst setup path in func and sf_off is release 1.1's own, from
``fab2_req_valid`` into ``g_ingress[2].u_ingress.ev_lookup``, with the
same cells and the same delays. Its input budget counts from the clk_sf
register whose arrival lies nearest to the tree's mean. The seven new
clock sinks moved that mean by 0.27 ps, and the register nearest to it
changed from ``u_router.credit[136]`` (598.5 ps) to one of port 3's
response registers (602.5 ps), so the port's budget starts 4.0 ps later
and the path reads 3.7 ps less. The flat hold paths from the fabric inputs
move by the same cause, in the other direction. The shift-mode figure is the
new crossing, from the mode bit over the long wire into the synchroniser's
first flop, which the 1.0 ns bound between the clocks holds in every
mode: it keeps 477.5 ps of that bound.

4 Checks not repeated and weak points
=====================================

Sign-off's DRC read 435 of the ECO top's 2,175 windows, all passing. The
other windows were not checked by the deck; the router's own check
covers the whole die.
