.. ==========================================================================
.. runs/tp-ir1.rst
.. Strap widths of the top's upper grid from an IR run
.. ==========================================================================

=====================================
tp-ir1: upper grid sized by IR drop
=====================================

1 Run
=====

The drop of each rail was analysed on the placed top (commit 7f9945b) with
the feed points under the bump pads that sign-off uses, 35 mW drawn by each
slice over its supply pins and the top's own cells at their estimated power.
Every layer and cut took the sheet and via resistances that sign-off takes,
with M8 and M9 at M7's 0.401 ohm a square. The slice power is an estimate
until the slice's own sign-off run gives its figure.

2 Diagnosis
===========

The drop was located by repeating the analysis with the resistance of one
layer, or one group of layers, set near zero. The table below gives the
worst drop of each rail for each case on the first grid (M8 and M9 straps
of 1.6 um, one pair every 10 um).

==================== ============= ============
Layers made ideal    VDD_SF (%)    VSS (%)
==================== ============= ============
none                 2.23          2.86
M9                   0.93          1.04
M8                   0.42          0.65
M7                   1.19          1.65
V6, V7 and V8        2.11          2.69
M8 and M9            0.15          0.33
==================== ============= ============

Almost all of the drop lies in the lateral flow along M8 and M9 between
bumps of the same net, which stand 71 to 100 um apart. The vias and the M7
straps down to the slices' pins take little of it, so widening M7, as an
earlier trial did, moved the drop by 0.1 point only.

3 Fix
=====

M8 straps were widened to 2.0 um, the layer's width limit, at a pair pitch
of 6.25 um, and M9 straps to 1.75 um at a pair pitch of 50/9 um. Both keep
the 1.0 um spacing that the rules ask between wide straps. The M9 pitch
divides the bump pitch by an odd number, so one VDD_SF strap in each bump
pitch still lies midway between bump columns and crosses the spine. M7 was
left as it was, because its tracks carry the fabric wires over the north
row. The feed points were generated again from the new bump pins.

4 Result
========

The same analysis on the new grid reads as follows.

============ ============= ============= ===========
Rail         Before (%)    After (%)     Limit (%)
============ ============= ============= ===========
VDD_SF       2.23          1.55          2.0
VSS          2.86          1.40          2.0
VDD          0.51          0.36          2.0
============ ============= ============= ===========

The "before" figures took the extraction rules' 8.4 and 8.9 milliohm per um
on M8 and M9, about 16% below the sheet resistance used after. Sign-off's
own ir check has not read this grid yet, and its figure depends on the
slices' power from their own run.
