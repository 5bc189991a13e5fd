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
======== ========= ======= ============ ========= ========= ========= ======== ============ ==========================
