.. ==========================================================================
.. runs/tp-so5.rst
.. Release 1.1 top layout and the sign-off record of its figures
.. ==========================================================================

===============================================================
tp-so5: release 1.1 top, sign-off checks and the new record
===============================================================

1 Run
=====

The top was built from the floorplan with the flow of commit da5dfb3 (port
buffers held through setup repair at the tree and at global route, on top
of tp-rt8's flow). Sign-off's subset (parasitics, slack, clocks,
electrical) passed first. A whole run then passed lock, placement, size,
structure, equivalence, crossings, design, grid, parasitics, electrical,
slack, corners, macros, rtl, coverage, bench, lvs, clocks, constraints,
exceptions, sdc and power, and was stopped there: make had written the
slice's GDS again on the way (same DEF, another time stamp), so no slice
run had judged that file and the levels check could not pass. The slice was
signed off on that build (sl-so4, SIGNOFF PASS with 29 checks), and
``signoff run --record`` with ``--only`` on the checks whose figures
moved (levels, size, placement, design, parasitics, slack, constraints,
exceptions, power, routing, clocks, goals) wrote the figures below to
runs/signoff.csv. Its goals item failed only on the two bench goals, whose
figures that ``--only`` left out; the three goals of release 1.1 passed.
IR, DRC, mutants and gate-level simulation were left to the release run.

2 Figures
=========

The top's cells by class and their area (um2):

============ ================= ================= ================= =================
Class        Placement         Clock tree        Route             Final
============ ================= ================= ================= =================
Logic        18,450  3,775.3   18,496  3,790.8   18,589  3,856.7   18,597  3,857.4
Repeaters    5,754   582.0     5,603   568.4     6,354   678.4     6,474   691.7
Clock tree   0       0.0       1,092   137.2     1,092   137.2     1,092   137.2
Hold         0       0.0       379     28.2      1,485   95.8      1,625   103.7
Without taps 24,377  4,364.8   25,743  4,532.1   27,693  4,775.7   27,961  4,797.6
============ ================= ================= ================= =================

Release 1.0 (tp-so4) held 33,114 cells and 5,211.7 um2 without taps after
routing, 7,357 of them hold cells (596.8 um2) and 5,913 repeaters (641.5
um2). Sign-off's figures:

================================== ================ ================
Figure                             tp-so4 (1.0)     tp-so5
================================== ================ ================
Cell area, taps left out           5,211.7 um2      4,797.6 um2
Hold cells, on scan inputs         7,357, 4,109     1,625, 47
Mean clk_sf arrival, slow corner   805.4 ps         562.8 ps
Same, typical and fast             580.6, 450.6 ps  415.9, 332.9 ps
Clock skew (sign-off's)            118.0 ps         97.0 ps
Port skew, clk_sf                  39.5 ps          32.1 ps
Clock-pin slew, typical            33.9 ps          39.6 ps
Clock power                        3.39 mW          3.46 mW
Cluster power at the workload      179.12 mW        178.06 mW
Top cells' leakage                 35.2 uW          22.6 uW
Setup, slow corner, func, sf_off   +7.8, +10.2 ps   +49.1, +49.8 ps
Hold, fast corner, func            +8.9 ps          +9.6 ps
Hold, fast corner, sf_off, shift   +10.6, +8.9 ps   +9.3, +5.2 ps
Wire length                        885,541 um       886,144 um
================================== ================ ================

Hold slack is smaller in shift and sf_off than in release 1.0 because the
repair now aims 7 ps above the uncertainty where it aimed 10 ps (section
7.3 of the specification). The clock's power rose by 0.07 mW with the LVT
buffers, and the rest of the top's power fell by 1.1 mW with 5,732 fewer
hold cells; the power check does not split it further.

3 Hold cells and repeaters
==========================

The hold cells by cause, as ``flow/sf_top/hold_causes.tcl`` traces them
on sign-off's parasitics of the same layout (tp-so5's subset run):

============ ================= =====
Endpoint     Cause             Cells
============ ================= =====
Data input   slice boundary    862
Data input   gated sub-tree    441
Data input   port              242
Data input   across leaves     11
Data input   within a leaf     1
Scan input   gated sub-tree    41
Scan input   across leaves     2
Scan input   not traced        4
Other pins   not traced, port  312
============ ================= =====

Repeaters by the nets that they drive, against release 1.0:

================ ============== ============== ===============
Class            tp-so4         tp-so5         Long, on M4-M7
================ ============== ============== ===============
Column stage     1,776  188.3   1,952  190.6   99.9%
Logic fanout     1,421  159.4   1,688  191.9   99.7%
Port nets        1,031  125.6   1,078  127.0   98.6%
Merge            357    36.7    803    82.6    99.8%
Scan             1,018  100.6   481    48.6    96.2%
Slice outputs    24     2.6     194    22.4    74.2%
Counters         85     8.5     132    13.1    99.9%
Slice inputs     128    11.9    28     3.0     90.8%
Other            73     7.9     118    12.5    -
Total            5,913  641.5   6,474  691.7   -
================ ============== ============== ===============

Repeaters grew by 561 cells (50.2 um2), while hold cells fell by 5,732
(493.1 um2). Setup repair at global route still inserted 1,002 buffers,
although it is told to size alone; the step that did it reports itself as
its buffering step (``2b``), and the repair aims beyond a zero margin on
its own. Long nets run on M4 and above in every class, which placement
gives them before repair buffers them.
