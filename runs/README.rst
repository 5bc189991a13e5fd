.. ==========================================================================
.. runs/README.rst
.. Table of implementation runs
.. ==========================================================================

=====================
Implementation runs
=====================

Each run that decided something has a short record beside this file. The
table below lists every run with the stage it reached. WNS and TNS are for
clk_sf at the slow corner, hold is the worst hold slack at the fast corner,
overflow is the global router's, and DRC counts the router's violations.
A dash means the stage did not produce the figure. The project's own checks
on the final netlists of sign-off runs are recorded as ck-N (ck-2 judged
sl-so2 and tp-so2). tp-ir2 is the IR check alone on the layout of tp-so2,
with the feed points regenerated for its die, and tp-so3 the whole run on
that layout and those feed points. sl-so3, tp-so4 and ck-3 are release 1.0:
one ``make signoff`` with sign-off's release bars in a clean clone of
4ce009e, which rebuilt both levels from the RTL and found every figure of
sl-so2 and tp-so3 again. tp-an1 read the release 1.0 top for the causes
of its hold cells. tp-rt5 to tp-rt8 are the release 1.1 layouts on the
way, of which tp-rt5 was signed off whole and tp-rt7 in part (the flow's
own figures stand where sign-off did not read them), and tp-so5 the layout
whose figures were recorded for release 1.1. tp-rt5 ran on 1309b8f with
the flow changes of 9f2c686 in their first form, which freed the delay
cells for every repair. sl-so5, tp-so6 and ck-4 are the
first release 1.1 candidate, one ``make signoff`` with the release bars in a clean clone
of deecb80 (record tp-so6.rst), which passed sign-off at both levels and
missed the project's flat timing by 0.2 ps. tp-rt9 tried four forms of
the ECO's shift pass on edits over 146e557, on the routed database of
tp-so5; the last, committed as ff72827, built tp-so7, whose figures were
recorded and whose project checks, ck-5, all passed (record tp-so7.rst).
sl-so6, tp-so8 and ck-6 are release 1.1, one ``make signoff`` with the
release bars in a clean clone of e6dad9b (record tp-so8.rst), which passed
sign-off at both levels and every project check, with the layouts of
tp-so7.
tp-eco1 and tp-eco2 are the release 1.2 ECO on the rebuilt release 1.1 top:
the first with the override in front of the output register, stopped at
its first route 81 ps short (record tp-eco1.rst), the second in its final
form, signed off and recorded (record tp-eco2.rst). sl-so7, tp-so9 and
ck-7 are release 1.1 rebuilt by one ``make signoff`` with the release bars
in a clean clone of 56b554b, which also built the ECO top with tp-eco2's
DEF; the ECO top's sign-off there failed only its record of the bench
figures, which were then recorded, and tp-so10 and ck-8 are the ECO top's
sign-off under the release bars and its project checks at 889293c in the
same build. sl-so8, tp-so11, tp-so12, ck-9 and ck-10 are release 1.2:
one ``make signoff`` with the release bars in a clean clone of ae41d8b,
which rebuilt all three layouts with the DEFs of sl-so7, tp-so9 and
tp-so10's build and passed every sign-off and project check in one call
(record tp-so12.rst).
tp-fx1 ran the four faults of release 1.2 on the old and the repaired RTL
(record tp-fx1.rst). tp-rt10 to tp-rt12 are the first layouts of the top
from the repaired RTL in development builds, and tp-so13 the sign-off of
tp-rt11 with ``--record``, which failed crossings, slack and DRC; sl-so9
is the slice's sign-off on the same sources, whose recorded figures did
not move. tp-so14 signed off tp-rt13 but for its levels check, whose
slice folder predated the last RTL change, and its figures were recorded
(record tp-rt10.rst). sl-so10 is the slice's sign-off in a clean call
with the release bars at 197b645, stopped in the top's layout because its
record still held release 1.2's top figures. sl-so11, tp-so15 and ck-11
are release 1.3: one ``make signoff`` with the release bars in a clean
clone of 8ca7226, which passed both sign-offs and every project check,
with tp-rt13's DEF (record tp-so15.rst).
tp-rt14 rebuilt release 1.3's top at 36b0f22, with release 1.3's cell
counts and flow figures, and tp-rt15 routed the top's signals from M2 on
the same sources as a trial; sl-so12, tp-so16 and ck-12 are their
sign-offs and checks in a development build, in which the top's sign-off
ran before the slice's, and the trial missed the project's flat hold by
7.9 ps (record tp-rt14.rst).
The hold figure of tp-so5 and tp-so6 is the shift mode's, the smallest;
their functional hold reads +9.6 ps.

======== ========= ======= ============ ========= ========= ========= ======== ============ ==========================
Run      Level     Commit  Stage        WNS (ps)  TNS (ns)  Hold (ps) Overflow DRC          Area (um2)
======== ========= ======= ============ ========= ========= ========= ======== ============ ==========================
sl-syn1  sf_slice  ee51b8a synthesis    0         0         -         -        -            10,488 (cells and macros)
sl-pl1   sf_slice  ee51b8a placement    0         0         -5.5      -        -            19,950 core, 56.8% used
sl-rt1   sf_slice  ee51b8a route        0         0         10.0      -        0            19,950 core, 59.7% used
sl-syn2  sf_slice  87dd558 synthesis    0         0         -         -        -            10,472 (cells and macros)
sl-ck2   sf_slice  87dd558 clock tree   0         0         10.0      -        -            19,919 core, 58.9% used
sl-rt2   sf_slice  87dd558 sign-off     0         0         9.0       -        0            19,919 core, 59.3% used
tp-pl1   sf_top    87dd558 placement    -123.8    -0.345    9.8       -        -            204,943 die, 12.5% spine
tp-ir1   sf_top    7f9945b placement    0         0         -         -        -            204,943 die, 12.9% spine
tp-rt1   sf_top    7f9945b route        -51.1     -0.170    10.4      0        14,426       204,943 die, 16.6% spine
tp-rt2   sf_top    7f9945b final        0         0         8.7       0        0            204,943 die, 13.8% spine
sl-syn3  sf_slice  0c0ad1c synthesis    0         0         -         -        -            10,470 (cells and macros)
sl-rt3   sf_slice  0c0ad1c sign-off     0         0         8.9       -        0            19,913 core, 59.0% used
tp-rt3   sf_top    0c0ad1c sign-off     -39.0     -2.443    12.5      0        0            204,943 die, 18.2% spine
sl-so1   sf_slice  d7b2d03 sign-off     +41.1     0         8.9       -        0            19,913 core, 59.0% used
tp-so1   sf_top    d7b2d03 sign-off     -39.0     -2.443    12.5      0        0            204,943 die, 18.2% spine
sl-ho1   sf_slice  313464a final        0         0         14.5      -        0            20,363 core, 56.6% used
sl-ho2   sf_slice  313464a final        0         0         14.1      -        0            21,048 core, 56.3% used
sl-ho3   sf_slice  313464a route        0         0         10.7      -        0            20,812 core, 57.2% used
sl-ho4   sf_slice  313464a route        0         0         10.0      -        0            20,812 core, 58.4% used
sl-ol1   sf_slice  313464a final        0         0         16.3      -        0            20,812 core, 57.2% used
sl-bt1   sf_slice  313464a sign-off     -247.8    -347.6    0.3       -        0            20,806 core, 56.5% used
tp-rt4   sf_top    56395e9 route        +15.0     0         10.3      0        0            213,986 die, 18.5% spine
tp-bt2   sf_top    99a48df final        +0.3      0         10.8      0        0            213,364 die, 14.8% spine
sl-so2   sf_slice  e1ec6fc sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-so2   sf_top    62cae74 sign-off     +7.8      0         8.9       0        0            213,489 die, 14.8% spine
tp-so3   sf_top    934e490 sign-off     +7.8      0         8.9       0        0            213,489 die, 14.8% spine
sl-so3   sf_slice  4ce009e sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-so4   sf_top    4ce009e sign-off     +7.8      0         8.9       0        0            213,489 die, 14.8% spine
tp-rt5   sf_top    1309b8f sign-off     +1.0      0         10.7      0        0            4,834.7 cells, taps left out
tp-rt6   sf_top    9f2c686 final        +12.9     0         8.8       0        0            4,782.8 cells, flow's reading
tp-rt7   sf_top    bead8b5 sign-off     +35.7     0         6.2       0        0            4,775.9 cells, flow's reading
tp-rt8   sf_top    9906fa7 final        -51.2     -         14.1      0        0            -
sl-so4   sf_slice  da5dfb3 sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-so5   sf_top    da5dfb3 sign-off     +49.1     0         5.2       0        0            4,797.6 cells, taps left out
sl-so5   sf_slice  deecb80 sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-so6   sf_top    deecb80 sign-off     +49.1     0         5.2       0        0            4,797.6 cells, taps left out
tp-rt9   sf_top    146e557 ECO          -         -         -         -        -            four shift passes, none signed off
tp-so7   sf_top    ff72827 sign-off     +51.2     0         11.6      0        0            4,798.0 cells, taps left out
sl-so6   sf_slice  e6dad9b sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-so8   sf_top    e6dad9b sign-off     +51.2     0         11.6      0        0            4,798.0 cells, taps left out
tp-eco1  sf_top    cd46d97 ECO          -80.9     -         13.7      -        -            first route of the override in front, stopped
tp-eco2  ECO top   2602fa1 sign-off     +48.4     0         11.7      0        0            4,806.5 cells, taps left out
sl-so7   sf_slice  56b554b sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-so9   sf_top    56b554b sign-off     +51.2     0         11.6      0        0            4,798.0 cells, taps left out
tp-so10  ECO top   889293c sign-off     +48.4     0         11.7      0        0            4,806.5 cells, taps left out
sl-so8   sf_slice  ae41d8b sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-so11  sf_top    ae41d8b sign-off     +51.2     0         11.6      0        0            4,798.0 cells, taps left out
tp-so12  ECO top   ae41d8b sign-off     +48.4     0         11.7      0        0            4,806.5 cells, taps left out
sl-so9   sf_slice  4edd428 sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-rt10  sf_top    79bfa5b ECO          -         -         -         0        0            3,076 hold cells, stopped
tp-rt11  sf_top    afcce47 final        +37.6     0         7.0       0        0            4,716.3 cells, flow's reading
tp-so13  sf_top    afcce47 sign-off     +51.2     0         -7.1      0        2 (DRC deck) 4,716.4 cells, taps left out
tp-rt12  sf_top    e920dc0 ECO          -         -         -         0        2            router markers in the shift pass
tp-rt13  sf_top    6378033 final        +25.0     0         13.9      0        0            4,757.4 cells, flow's reading
tp-so14  sf_top    6378033 sign-off     +17.9     0         +11.6     0        0            4,757.4 cells, taps left out
sl-so10  sf_slice  197b645 sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
sl-so11  sf_slice  8ca7226 sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-so15  sf_top    8ca7226 sign-off     +17.9     0         +11.6     0        0            4,757.4 cells, taps left out
tp-rt14  sf_top    36b0f22 final        +25.0     0         13.9      0        0            release 1.3's counts, flow's reading
tp-rt15  sf_top    36b0f22 final        +4.7      0         7.3       0        0            signals from M2, flow's reading
sl-so12  sf_slice  36b0f22 sign-off     +7.8      0         14.9      -        0            20,818 core, 57.1% used
tp-so16  sf_top    36b0f22 sign-off     +22.1     0         +5.1      0        0            4,750.2 cells, taps left out
======== ========= ======= ============ ========= ========= ========= ======== ============ ==========================

Draws of the DRC windows
========================

Sign-off's DRC reads a sample of each die's 10 um windows in a run, a fifth
of them (47 of the slice's 234, 435 of the top's 2,175), and ``--seed``
draws others. On the release 1.0 GDS of both levels, further draws ran with
``signoff run signoff/NAME.toml --only drc --seed N`` beside the release
run, and each passed with no marker in the rules that sign-off judges.
``flow/lib/drc_windows.py`` counts the distinct windows that the runs read
together:

========= ========================================= ==================== =========
Level     Runs (seeds)                              Windows read         Result
========= ========================================= ==================== =========
sf_slice  sl-so3 and 22 draws (2 to 4, 6, 8, 10     159 of 234 (67.9%)   all pass
          to 26)
sf_top    tp-so4 and 9 draws (2 to 10)              1,607 of 2,175       all pass
                                                    (73.9%)
sf_top    tp-so8 (release 1.1) and 6 draws (11 to   1,342 of 2,175       all pass
1.1       16)                                       (61.7%)
ECO top   tp-so10 and tp-so12 (release 1.2, the     1,907 of 2,175       all pass
1.2       same draw) and 16 draws (17 to 32, on the (87.7%)
          GDS of earlier builds of the same DEF)
sf_slice  sl-so8 (release 1.2) and 8 draws (27 to   125 of 234 (53.4%)   all pass
1.2       34), union with the draws above not
          counted
sf_top    the default draw and 6 draws (33 to 38)   1,354 of 2,175       all pass
1.3       on tp-rt14's GDS, which has release 1.3's (62.3%)
          cell counts and flat timing
========= ========================================= ==================== =========

The release 1.1 and 1.2 slices have the release 1.0 slice's DEF, so the
draws on that GDS read the same geometry. The folders of the release 1.0
slice draws were not kept, so the windows of seeds 27 to 34 on the
release 1.2 slice are counted only with sl-so8's. On the release 1.1 top's GDS, six further
draws ran with ``-j 2`` each beside one another after the release run, 83
to 88 minutes each. The draws are not uniform over the die: 23 runs of a
fifth of the slice reached about two thirds of its windows. The remaining windows (75 of the
slice, 568 of the release 1.0 top, 833 of the release 1.1 top and 268 of
the release 1.2 ECO top) were not
read by the deck. The router's own check,
which covers each whole die, found no violation at either level.

