.. ==========================================================================
.. runs/tp-rt14.rst
.. Trial: the top's signals routed from M2, against release 1.3's layout
.. ==========================================================================

====================================================================
tp-rt14 and tp-rt15: the top's signals from M2 (trial, not adopted)
====================================================================

1 Question
==========

Release 1.3's first layout showed two V0.M1.AUX.3 markers where the
router's M1 beside a via's enclosure widened M1 around a cell's V0
(runs/tp-rt10.rst). The top routes its signals on M1 to M7, the slice on
M2 to M6, and the slice's DRC draws never showed the rule. This trial asks
whether routing the top's signals from M2 removes the cause, and what it
costs.

2 Runs
======

Both layouts ran at four threads in development builds from 36b0f22, whose
RTL, constraints and flow equal release 1.3's (8ca7226):

* tp-rt14: the flow unchanged. Its final cell counts (18,579 logic, 5,512
  repeaters, 1,172 clock tree, 1,543 hold, 173 ties, 2,468 taps) equal
  release 1.3's, which names its GDS as release 1.3's below.
* tp-rt15: ``signal_layers`` M2-M7 in ``flow/sf_top/setup.tcl``, nothing
  else changed, on the same slice.

tp-so16 is the sign-off of tp-rt15 (with ``--record`` in its own clone),
sl-so12 the sign-off of the slice in that build, and ck-12 the project's
checks on them. The top's sign-off ran before the slice's, so its
``levels`` item failed ("no run of its own has judged this GDS") and its
power lacked the slices; ``--only power`` after sl-so12 then read
178.58 mW. The sweep power check of ck-12 compared against the first
reading and failed for that reason alone.

3 Results
=========

M1 in the routed DEF, counted by segment in the NETS section:

================================== ============== ==============
Item                               tp-rt14        tp-rt15
================================== ============== ==============
M1 wires of the router             19,639         0
Vias from M1 pins                  75,739         74,624
Detailed route, wall time          1,098 s        697 s
Setup, global route, repaired      +64.8 ps       +21.6 ps
Hold cells (check)                 1,543          1,431
================================== ============== ==============

From M2 the router draws no M1 wire at all, only the vias onto the cells'
M1 pins, so the geometry behind the two markers cannot arise.

=================================== ================ ================
Figure                              Release 1.3      tp-rt15
                                    (tp-so15)        (tp-so16, ck-12)
=================================== ================ ================
Top setup, slow corner              +17.9 ps         +22.1 ps
Top hold, fast corner (func)        +11.6 ps         +5.1 ps
Flat setup (func / sf_off)          +10.4 / +8.6 ps  +1.1 / +0.4 ps
Flat hold (func / sf_off / shift)   +10.7 / +13.7 /  **-7.2 / -7.9 /
                                    +10.8 ps         -7.2 ps**
Top cell area                       4,757.4 um2      4,750.2 um2
Cluster power                       178.56 mW        178.58 mW
SLVT share of the top               3.9%             5.3%
DRC, sign-off's draw                pass             pass
=================================== ================ ================

tp-so16 passed every other check of the top, DRC, mutants and slack among
them, and ck-12 every other project check.

4 Cause of the flat hold miss
=============================

The worst flat hold path in every mode is the port path
``fab3_req_data[58]`` to ``g_ingress[3].u_ingress.head_data[58]``. In
sf_off at the fast corner, sign-off of the top reads +10.2 ps and flat
timing -7.9 ps. The port budgets count from the register nearest clk_sf's
mean arrival. Sign-off of the top, which sees each slice as one timing
view, starts the input at 325.9 ps; flat timing, which takes the mean over
the top's and the slices' registers, starts it at 308.2 ps, 17.7 ps
earlier. In tp-rt15's tree the top's registers arrive after the slices'
(fast corner: top mean 370.3 ps, slice mean 352.5 ps; slow corner: 633.5
against 620.6 ps), so the slices' 60,112 registers pull the flat mean
early.

For comparison, the project's flat timing ran on tp-rt14 at the fast
corner, with sign-off's parasitics of that layout (``--only parasitics``)
and sl-so12's slice: the two means lie 3.8 ps apart there (top 354.2 ps,
slices 350.4 ps), and flat hold reads +10.7 ps (func) and +13.7 ps
(sf_off), release 1.3's figures. The flow's port margin of 31 ps covers
the gap between the flow and sign-off of the top, not this one.

5 Outcome
=========

The trial is not adopted: the top keeps M1 to M7, and release 1.3's layout
stands. Routing from M2 would need a tree whose top registers arrive with
the slices', or port repair against the flat mean, and then a full
sign-off of both levels and the project's checks.

6 DRC draws on release 1.3's GDS
================================

Sign-off's DRC reads 435 of the top's 2,175 windows in a run, and
``--seed`` draws others. On tp-rt14's GDS, ``signoff run
signoff/sf_top.toml --only drc`` ran with the default seed, as tp-so15
ran, and with seeds 33 to 38, three or four cores each. Each passed, with
no marker in the rules that sign-off judges, in 3,653 to 5,042 s. Counted
by ``flow/lib/drc_windows.py``, the seven runs read 1,354 of the 2,175
windows (62.3%); the other 821 were not read.
