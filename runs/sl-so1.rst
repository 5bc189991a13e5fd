.. ==========================================================================
.. runs/sl-so1.rst
.. Whole sign-off of the slice after the new tests
.. ==========================================================================

==============================================
sl-so1: whole sign-off of the slice, SIGNOFF PASS
==============================================

1 Run
=====

The routed slice of sl-rt3 (RTL at 0c0ad1c, layout scripts at 69c6973) was
signed off whole with the testbench of d7b2d03, whose new checks catch the
mutants that survived in sl-rt3 (``signoff run signoff/sf_slice.toml -j 8
--record``). The layout was not rebuilt, because only the testbench and the
pending list had changed. The verdict line reads:

.. code-block:: text

   SIGNOFF PASS sf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2 Figures
=========

The main figures of the run are listed below.

============================== ================ ================
Figure                         sl-rt3           sl-so1
============================== ================ ================
Setup, slow corner             +41.1 ps         +41.1 ps
Hold, fast corner              +8.9 ps          +8.9 ps
Clock-pin slew                 32.4 ps          32.4 ps
Mutants caught                 83.3%            93.3%
Control mutants caught         95%              95%
Lines and branches covered     100%             100%
Power, merge-heavy window      19.63 mW         19.63 mW
Static IR drop                 0.288%           0.288%
Router and DRC markers         0                0
Utilization                    59.0%            59.0%
============================== ================ ================

3 Not checked
=============

The two survivors left at the slice are a registered free flag one cycle
late and the update token's priority after a tie, which no test holds under
every reading of the rule. Flat timing inside the top is judged by the
project's own script, not by this run. Figures on paths through the macros
rest on their typical-only view and are estimates.
