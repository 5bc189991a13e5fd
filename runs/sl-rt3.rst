.. ==========================================================================
.. runs/sl-rt3.rst
.. Slice rebuilt at 0c0ad1c, open port row, sign-off
.. ==========================================================================

=======================================================
sl-rt3: slice rebuilt at 0c0ad1c, abstract and sign-off
=======================================================

1 Run
=====

The slice was synthesized again at commit 0c0ad1c, where a read of a
parity-locked way is reported also when its set is forwarded, and taken
through every layout stage to fill, the GDS merge and the abstract views.
Sign-off was then run whole (``signoff run signoff/sf_slice.toml``), for the
first time with the testbench, so bench, coverage, mutants, gatesim, power
and ir were judged too. No stage script changed except the abstract's.

2 Stage figures
===============

The stage figures are listed below. Setup is clk_sf at the slow corner and
hold is at the fast corner, as the flow reads them.

============== ============ ========== ========== ============================
Stage          Setup (ps)   Hold (ps)  Cells      Note
============== ============ ========== ========== ============================
Synthesis      +2           \-         20,101     6,872 registers
Placement      +51.2        -5.2       23,028     Before hold repair
Clock tree     +11.8        +10.0      26,690
Routing        +18.1        +10.4      27,996     0 router markers
ECO            \-           +10.1      28,029     96 nets routed again
Final          -2.3         +9.0       28,029     After fill
============== ============ ========== ========== ============================

The final setup figure is the path from ``scan_en`` to the clock gate of
``u_biq.g_entry[13]``, which the flow times with the functional budget
because it leaves scan enable free. Sign-off holds scan enable at 0 in the
functional modes, so the path is timed in shift only.

The cell area fell by 18 um2, so the outline lost one site in width and
measures 174.474 x 117.720 um (174.528 before). The top keeps the same die
and slice origins, since each origin is snapped to 0.432 um and only the
channels widen by 0.054 um.

3 Abstract
==========

The LEF was written with every occupied layer covered by one obstruction, so
the M5 port pins lay under it and the top read a patched copy. The abstract
stage now opens the M5 obstruction itself, over each port pin from below the
edge up to 0.2 um into the slice, widened by the 0.072 um that the router
keeps from an obstruction. Before it writes the LEF it checks the routed
slice, and it stops if any other net's M5 or a grid strap lies under an
opening. A pin's own net may run in its own column.

.. code-block:: text

   abstract: 503 port pins in 176 windows on M5, no other net under them

A first version of the check also refused metal within the spacing beside an
opening, and failed on two wires of the layout of sl-rt2
(``bi_ack_entry[1]`` at x = 106.800 um and a ``clk_sf`` wire at
x = 86.352 um). Each lies in the 0.024 um gap between two
windows and stays under the obstruction, from which the router keeps its
spacing, so the check was narrowed to metal under an opening. On the layout
of sl-rt2 the new stage writes the same LEF as the top's patch did, and the
patch (``flow/sf_top/slice_lef.py``) was retired.

4 Macro power
=============

The macro adder in signoff/sf_slice.toml comes from the access duty of
``u_slice_0`` over the workload's merge-heavy window. The simulator ran the
workload with the macro access counter of the project's power check beside
it, which counted 4,169 accesses of the slice's ten macros in 1,499 cycles
(4,657 to 6,157 ns), a duty of 0.278. The adder is therefore
0.171 + 1.01 x 0.278 = 0.452 mW a macro, in place of the 0.474 mW that an
assumed duty of 0.3 gave. Sign-off's own run of the bench places the window
at 4,613 to 6,113 ns, since its random draws differ. It read 13.18 mW for
the ten macros, 1.318 mW each, against 1.329 mW by the specification's rule
at the measured duty.

5 Sign-off
==========

The first whole run (``-j 6``) ended ``SIGNOFF FAIL`` with 26 checks passed.
Only mutants and record failed, and six checks had nothing to judge. The
failing lines read as follows.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1097 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  record       12 of 13 items passed, 0 s
         fail listed: 9 figures are not in runs/signoff.csv (--record writes them)

The mutant survivors are testbench gaps, listed in signoff/pending with their
figure: ``token_last`` stuck at 1, ``u_biq.finish`` stuck at 0, bit 22 of
``u_update.pair_bitmap``, ``perr_info[3]`` stuck at 1 and
``u_update.used[0]`` stuck at 0. The control mutants passed at 95%. The run
was made again whole with ``--record`` (``-j 4``), which wrote the slice's
rows of runs/signoff.csv. With the mutants listed as pending it ended as
below.

.. code-block:: text

   SIGNOFF OPEN sf_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are listed below, with those of sl-rt2 beside them.

============================== ============== ==============
Figure                         sl-rt2         sl-rt3
============================== ============== ==============
Setup slack, func, SS          +47.9 ps       +41.1 ps
Setup slack, sf_off, SS        +62.7 ps       +41.6 ps
Hold slack, fast corner        +9.0 ps        +8.9 ps
Hold slack, sf_off, FF         +10.0 ps       +9.9 ps
Clock latency                  265.7 ps       264.4 ps
Clock skew                     31.5 ps        37.1 ps
Port skew                      16.1 ps        15.6 ps
Clock slew                     28.8 ps        32.4 ps
Router markers                 0              0
DRC beyond stock markers       0              0 (21,933 stock)
Placed cells                   27,305         26,523
Utilization                    59.3%          59.0%
Wire length                    252,343 um     249,351 um
Power, workload window         not run        19.63 mW
IR drop (VDD, worst rail)      not run        0.288%, limit 0.4%
Bench runs                     not run        15 of 15
Line and branch coverage       not run        100%, 100%
Mutants caught (all, control)  not run        83.3%, 95%
============================== ============== ==============

6 Not checked
=============

The drc check ran the kit's deck on 44 of the die's 216 windows, as
sign-off draws them. Slack on paths through the macros, macro power and IR
rest on the macro's typical-only Liberty view and are estimates. The slice's
ECO stage extracts the wires without ``-for_timing``, so its hold repair
timed the layout without wire parasitics (see tp-rt3). Sign-off's hold
figures above pass, and the slice was not rebuilt for it.
