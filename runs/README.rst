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
A dash means the stage did not produce the figure.

======== ========= ======= ============ ========= ========= ========= ======== ============ ==========================
Run      Level     Commit  Stage        WNS (ps)  TNS (ns)  Hold (ps) Overflow DRC          Area (um2)
======== ========= ======= ============ ========= ========= ========= ======== ============ ==========================
sl-syn1  sf_slice  ee51b8a synthesis    0         0         -         -        -            10,488 (cells and macros)
sl-pl1   sf_slice  ee51b8a placement    0         0         -5.5      -        -            19,950 core, 56.8% used
sl-rt1   sf_slice  ee51b8a route        0         0         10.0      -        0            19,950 core, 59.7% used
======== ========= ======= ============ ========= ========= ========= ======== ============ ==========================
