.. ==========================================================================
.. runs/sl-ck2.rst
.. Clock slew at the slice's macros
.. ==========================================================================

=======================================
sl-ck2: clock slew at the slice's macros
=======================================

1 Run
=====

The slice was synthesized again at commit 87dd558 (sl-syn2: 20,386 cells,
6,872 registers, the clock met by 1 ps by the synthesis estimate) and placed
with buffers on every port (325 inputs, 177 outputs). The clock tree was then
built on that placement with leaf clusters of 12 sinks within 25 um, the tree
estimated on M5 and a slew aim of 60 ps, followed by a slew repair of the
tree.

2 Fault
=======

The tree builder reported a largest slew of 146.1 ps at a register, and the
clock pins read at the slow corner after its repair were these:

.. code-block:: text

   g_bank[0].u_bank.g_way[0].u_sram.u_macro/clk     109.6   fakeram_256x64
   g_bank[1].u_bank.g_way[0].u_sram.u_macro/clk     107.0   fakeram_256x64
   g_bank[1].u_bank.g_way[2].u_sram.u_macro/clk      66.0   fakeram_256x64
   g_bank[0].u_bank.g_way[1].u_sram.u_macro/clk      65.7   fakeram_256x64
   g_bank[0].u_bank.g_way[2].u_sram.u_macro/clk      65.0   fakeram_256x64
   g_bank[1].u_bank.g_way[1].u_sram.u_macro/clk      64.4   fakeram_256x64

Every flop stayed at or below 51.6 ps. The six pins over the limit are all
macro clock pins, each driven by the macro's own clock gate. The macros'
pins face channels that hold no rows, and the clock pin is the top pin of
the pin edge, so the nearest site to the clock pin of a column-0 macro was
54 um away. The gate's output slew was about 40 ps, and the wire to the
25 fF clock pin added the rest. Moving the gates onto the pins did not help,
since legalisation put them back on the same sites.

3 Fix
=====

The upper macro of each column is now turned over (R180 in bank 0, MX in
bank 1), so both clock pins of a column face the space between its two
macros. That space was widened from 0.96 um to 3.84 um (80 M4 pitches), which
leaves a band of rows beyond both halos. A turned-over macro is moved down by
the remainder of its pin offset against the M4 pitch, so that its pins stay
on the tracks. Without that shift the router found no access point for 834
macro pins (DRT-0073). Before the tree is built, the clock stage moves each
macro's clock gate onto its clock pin, and legalisation places it in the
band.

The figures before and after are listed below, at the slow corner on
placement estimates.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Largest slew at a register (tree)  146.1 ps     46.0 ps
Worst macro clock pin              109.6 ps     under 46 ps
Clock pins over 60 ps              6            0
Latency                            270 to 304   272 to 301
Skew                               34.0 ps      29.5 ps
================================== ============ ============

The floorplan check still passes every item on the new placement, with the
turned-over macros counted as facing the centre.

4 Routed figures
================

On the routed and extracted layout of sl-rt2, read with both corners loaded,
the worst clock pin is at 42.7 ps (the clock gates of the back-invalidation
queue entries) and the worst macro clock pin at 28.6 ps. Sign-off's clocks
check, which reads the typical corner, passes (sl-rt2). The constraints set
no clock-path slew limit, so the project's own clock slew check at every
corner reports N/A.
