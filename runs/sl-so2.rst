.. ==========================================================================
.. runs/sl-so2.rst
.. Release sign-off of the slice from a clean clone
.. ==========================================================================

====================================================
sl-so2: release sign-off of the slice, SIGNOFF PASS
====================================================

1 Run
=====

The slice was built by ``make signoff`` in a clean clone of main, from
synthesis through the GDS and its timing views, with four threads. It
carries the RTL of 292f710 (column stage, five-entry request queues, victim
registers loaded once per victim), the testbench of d36499b, the budgets of
tp-bt2 and the outline of specification section 7.1. The slice's files are
those of e1ec6fc, and later commits changed only the top.

The first whole run, started by make, failed one check, because
runs/signoff.csv still held the figures of sl-so1:

.. code-block:: text

   fail setup_slack_ns: 0.007831, recorded as 0.041058 (within 0.02)
   fail synth_cells: 20921, recorded as 20091 (within 402)
   SIGNOFF FAIL sf_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. Sign-off was then run again on the same build
with ``--record`` (``signoff run signoff/sf_slice.toml -j 4 --record``),
which writes the new figures into runs/signoff.csv. That run is sl-so2:

.. code-block:: text

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Figures
=========

The main figures of sl-so2 are listed below against those of sl-so1.
Setup is the functional mode at the slow corner and hold the fast corner.

============================== ==================== ====================
Figure                         sl-so1               sl-so2
============================== ==================== ====================
Outline                        174.474 x 117.72 um  178.2 x 120.42 um
Die area (goal 21,550 um2)     20,539 um2           21,459 um2
Utilization after routing      59.0%                57.1%
Synthesized cells              20,091               20,921
Placed cells                   26,523               25,840
Setup, func                    +41.1 ps             +7.8 ps
Setup, sf_off                  \-                   +40.1 ps
Hold                           +8.9 ps              +14.9 ps
Clock-pin slew, typical        32.4 ps              32.4 ps
Power, merge-heavy window      19.63 mW             20.01 mW
Static IR drop, worst rail     0.288%               0.179%
Mutants caught                 93.3%                96.7% (29 of 30)
Control mutants caught         95%                  100% (20 of 20)
Lookup latency                 10 cycles            11 cycles
Wire length                    249,351 um           275,718 um
Router and DRC markers         0                    0
============================== ==================== ====================

3 Changes
=========

The setup margin fell because sl-so1 was signed off against the first
budgets (500 ps in, 300 ps out) and sl-so2 against those of tp-bt2, which
give the request inputs 410 ps. The worst path runs from a request input
through the queue's write logic to an entry's clock gate:

.. code-block:: text

   pass setup/func/SS: 0.007831 ns (at least 0), req_data[189] to g_port[2].g_queue[1].u_queue.g_entry[3].u_cg.u_icg/ENA
   pass output_setup/func/SS: 0.085366 ns (at least 0), g_rsp[0].u_queue.rsp_data[16]$_DFF_P_/QN to rsp_data[16]
   pass hold/func/FF: 0.014933 ns (at least 0), g_bank[1].u_bank.sram_set[7]$_DFF_P_/QN to g_bank[1].u_bank.g_way[1].u_sram.u_macro/addr_in[7]

The functional outputs now have 380 to 730 ps, against 300 ps before, and
keep 85 ps at the slow corner. Port skew at the port registers is 18.2 ps
against the 50 ps allowed.

The outline of section 7.1 brought utilization within two points of 56%,
which the project's utilization check had failed on sl-so1. The grid has
22 straps per rail on M6, one more than on the narrower outline, and the
worst drop is 0.179% on VSS and 0.165% on VDD, both at
``clkbuf_leaf_14_clk_sf`` near (81.8, 25.8), against 0.4%.

The ordering run, which now checks the order of the update token to the
cycle, caught the control mutant of ``token_last`` in this draw. One mutant
survives, the free flag that a FILL returning its reservation sets one cycle late
(``u_biq.free_next``), which is equivalent at the ports (specification
section 10.2).

The flow's own final stage reads -48.8 ps at the slow corner, from
``scan_en`` to the clock gates' scan enables. The flow times ``scan_en`` at
the functional period with its 500 ps budget so that repair sees these
nets, while sign-off times it only in shift, where no path has less than
6.1 ns of slack.

4 Not checked
=============

The design rule deck ran on 47 of the die's 234 windows, and 24,044
markers in ten rules that stock blocks also break were not judged. LVS
traced metal and vias to the cells' pins without device extraction, since
the kit has no LVS deck, and the macros are black boxes in both. Equivalence
holds scan_en at 0 and leaves out ``scan_out``, and one of 23,448 compare
points against the RTL (``g_bank[0].u_bank.s1_slot[0]``) rests on 20,000
random cycles instead of a proof. Timing through the macros, power and IR
drop rest on the macros' typical-only and abstract views and are
estimates. The project's checks ran on this layout together with the top
of tp-so2, as run ck-2.
