.. ==========================================================================
.. runs/tp-eco1.rst
.. First broadcast ECO trials: override in front of the output register
.. ==========================================================================

=========================================================================
tp-eco1: the override in front of the output register missed setup
=========================================================================

1 Run
=====

The ECO stage ``eco/sf_top_eco.tcl`` was run on release 1.1's final top,
rebuilt from e6dad9b (its DEF equal to the release run's), with the RTL
patch of commit cd46d97. That patch applied the override to the word that
the output register loads, so the ECO decoded the op and status bits from
the register's D nets and put an OR gate ahead of each holder and status
D pin. The trial was stopped after its first routed round, since the
cause was plain.

2 Result
========

The slow corner lost 81 ps on the response word's input paths, and 19
endpoints failed. The start's worst path in the same session read +19.6 ps
(an ingress path). The worst path runs from a response buffer's count
through the arbiter and the skid select into the op bits, and then
through the new decode:

.. code-block:: text

   _26985_/Y (AO32x1_ASAP7_75t_L)              1427.9   op bit at the D net
   eco_port0_not_lookup/Y (XOR2x2_ASAP7_75t_R) 1485.7
   eco_port0_holders/Y (NOR3x1_ASAP7_75t_R)    1520.9
   eco_port0_holder_2/Y (OR2x2_ASAP7_75t_R)    1577.9
   out_word[4]/D                               1578.3   required 1497.4, slack -80.9

Port by port, the word's input paths had 69 to 136 ps in hand, and the
decode and OR took about 150 ps. The ECO may not resize the arbiter's
cells, and even a single AO31 behind an XNOR2 would have taken about
75 ps, leaving port 0 short.

The same session read the port paths from the output registers to
``fab*_rsp_data`` with 184 ps or more of setup slack (fab2) and 60 ps or
more of hold slack at the fast corner.

3 Change
========

The override moved behind the output register (commit 2a12324). Each
port's output register takes the flag in a flop of its own, loaded by the
same clock gate as the word, and the word is changed between the register
and the port's last driver. A response keeps the flag of the cycle in
which it was loaded, as the interface requires, and every port bit is
still driven by registers alone, so the ports behave exactly as before at
every cycle. The decode then reads the registers' QN, which settle early,
and the word's input paths are not touched. Run tp-eco2 is this form.

A second trial of the same form, before the names were fixed, gave the
parasitics check 20 nets with partial parasitics and stopped the power and
IR checks: the four new flag flops had brackets in their names without the
escapes that the start's names carry, so the extracted and the written
netlists named them differently. The ECO now writes them with the escapes.
