.. ==========================================================================
.. runs/sl-ho1.rst
.. Slice cell growth by class and hold buffers on shift paths
.. ==========================================================================

=====================================================================
sl-ho1 to sl-ho4: slice cell growth by class, hold buffers on shift paths
=====================================================================

1 Growth by class
=================

The routed slice of sl-rt3 (the layout that sl-so1 signed off) used 59.0% of
its core against the 56% of the outline, because its cells grew to 1.318
times the synthesized area where the outline had assumed 1.15. The growth
was split by class with ``flow/sf_slice/cell_classes.tcl``, which reads the
synthesized netlist and a stage database. New cells are known by the names
that repair, the tree builder and the tap placement give them, and the area
change of the synthesized cells beyond the scan swap counts as resizing.
The classes at each stage of sl-rt3 are given below, as shares of the
3,590 um2 of synthesized cells.

============= ======== ========= ======== ========= ========= ======= =======
Stage         Scan     Repair    Resize   Tree      Hold      Taps    Total
============= ======== ========= ======== ========= ========= ======= =======
Floorplan     14.0%    \-        \-       \-        \-        1.2%    1.152
Placement     14.0%    4.2%      0.0%     \-        \-        1.2%    1.195
Clock tree    14.0%    4.1%      -0.1%    3.0%      6.1%      1.2%    1.283
Routing       14.0%    4.7%      0.2%     3.0%      8.7%      1.2%    1.317
Final         14.0%    4.7%      0.2%     3.0%      8.8%      1.2%    1.318
============= ======== ========= ======== ========= ========= ======= =======

The scan swap alone used the whole allowance of 1.15. The largest class
that could be cut was the hold buffers: 4,012 cells of 314.6 um2 (3,256
BUFx2, 755 BUFx4, one BUFx6f), two thirds of them added after the tree and
the rest on the global routes.

2 Cause
=======

The hold buffers were traced from their first cell to the pins they feed.
Of the 3,220 chains of hold buffers, 2,536 start at a flop's QN and 2,510
end on a scan input (SI), so most of them pad shift paths. The chain was
stitched in a snake over the first placement, before the clock tree, and
the tree then put neighbours in the chain on different leaf nets. The links
of the chain are counted below by whether their two flops share a leaf net.

=========================== ========= ================== ============
Link of the chain           Links     With hold buffers  Share
=========================== ========= ================== ============
Both flops on one leaf net  1,684     39                 2.3%
Flops on two leaf nets      5,187     2,555              49.3%
=========================== ========= ================== ============

A shift path from QN to SI has no logic, so it meets hold only where the
launching flop's clock is not earlier than the capturing flop's. Between
two leaves the skew reaches 30 ps and more, while one BUFx2 gives about
13 ps at the fast corner, so up to three buffers stood in series. A second
cause was the list of cells barred from repair, which is the platform's
default and bars every cell with ``xp`` in its name, the kit's delay cells
HB1xp67 to HB4xp67 among them. Hold repair could use only BUFx2 and larger
buffers.

3 Fix
=====

The chain is stitched again right after the clock tree, before any timing
repair, in depth-first order over the built tree (``scan_order_by_tree`` and
``restitch_scan_chain`` in ``flow/lib/scan.tcl``). The flops of one leaf net
follow each other, nearest first, and the leaves of one buffer or clock
gate stay together. The second stage of each synchronizer still follows its
first stage, so no chain ends on a first stage. The port buffers behind
``scan_in`` and ahead of ``scan_out`` are kept, and a repair buffer that
only fed a scan input is removed when the new order leaves it without a
load. In sl-ol1, 6,666 of the 7,503 links join two flops on one leaf net.

The list of cells barred from repair was reviewed cell by cell, and each
entry keeps its reason in ``flow/sf_slice/setup.tcl``. The list is given
below.

================ ============================================ ==========
Entry            Cells                                        Decision
================ ============================================ ==========
DFFHQx4\_*       The flop with Q, which has no scan twin      barred
\*x1p*_ASAP7*    NAND2x1p5 and NOR2x1p5, narrow cells with    barred
                 hard pin access
\*xp*_ASAP7*     Fractional-drive gates and inverters         barred
HB1xp67 to       The kit's delay cells, matched by \*xp*      freed for
HB4xp67                                                       hold repair
ICG*             Clock gates, which come from the RTL         barred
                 wrapper
SDF*             Scan flops, which enter only by the swap;    barred
                 SDFL is a falling-edge flop
================ ============================================ ==========

Synthesis keeps its own list unchanged, since it needs no delay cells.

4 Runs
======

Four runs measured the two changes. sl-ho1 took the RTL of sl-rt3 through
every stage with both changes and an outline at 1.22 times the synthesized
cells. The other three used the current RTL, whose request queues hold five
entries (3,809 um2 of synthesized cells), on the outline of sl-ol1: sl-ho2
with both changes and an outline at 1.25, sl-ho3 (an experiment through
routing) with the new chain order alone, and sl-ho4 (an experiment through
routing) with neither. The hold buffers after global routing and their
repair are compared below.

======== =========== ============ ============= ======== =========== ===============
Run      RTL         Chain order  Delay cells   Hold     Hold area   Utilization
======== =========== ============ ============= ======== =========== ===============
sl-rt3   0c0ad1c     location     barred        3,979    311.7 um2   59.0% (final)
sl-ho1   0c0ad1c     tree         free          1,205    80.9 um2    56.6% (final)
sl-ho4   five-entry  location     barred        5,240    417.8 um2   58.4%
sl-ho3   five-entry  tree         barred        2,019    171.7 um2   57.2%
sl-ol1   five-entry  tree         free          1,729    110.2 um2   57.0%
======== =========== ============ ============= ======== =========== ===============

The new chain order removes three fifths of the hold buffers, and the delay
cells take another seventh of them and a third of the remaining area. After
the ECO, sl-ol1 holds 2,194 hold cells of 137.4 um2 (1,680 HB1xp67, 392
HB2xp67, 111 HB3xp67, 10 HB4xp67 and one BUFx2). Of their 1,121 chains only
100 start at a flop's output and 89 end on a scan input. The rest pad the
input ports (565 chains start at a port or its buffer), whose early budget
of 0 ps counts from the mean register arrival, so every register clocked
after the mean needs padding behind its input.

5 Not checked
=============

The delay cells passed the router without markers in sl-ho1, sl-ho2 and
sl-ol1, but the kit's DRC deck was not run on them in this record. The
scan shift simulation was not run on the new chain order here. The
floorplan check holds the chain from ``scan_in`` to ``scan_out`` through
every flop.
