.. ==========================================================================
.. runs/tp-rt8.rst
.. Release 1.1 top after the restitch fix, setup lost in the ECO
.. ==========================================================================

=============================================================
tp-rt8: restitch fixed, setup lost to late port buffers
=============================================================

1 Run
=====

The top was built from the floorplan with the flow of commit 9906fa7, which
keeps a shared buffer at a chain's end with its loads and buffers each long
scan link at its far pin only (tp-rt7). Placement equalled tp-rt7's. The run
reached the final layout and was read by the flow's reports alone.

2 Diagnosis
===========

The routed layout met setup by +26.9 ps before the ECO. The ECO then gave
123 bare ports their buffers, and setup fell to -1.7 ps. Its repair on
extracted wires was taken back as worse than where it began, and each later
round put one BUFx12f midway on a net over its slew limit, which cost more:

.. code-block:: text

   eco: before  slow  setup     26.9 ps  hold     44.1 ps
   eco: 123 port buffers
   eco: round 1 slow  setup     -1.6 ps  hold     44.1 ps
   eco: round 2 slow  setup    -51.2 ps  hold     44.1 ps     (last functional pass)

Placement had given those ports their buffers; setup repair at the clock
tree stage removed 721 buffers and at global route 77, among them the
ports' own.

3 What changed next
===================

The lone buffers of ports are held by dont-touch while the tree stage and
the global-route stage repair setup (commit da5dfb3, run tp-so5). Most of
the bare ports had lost their buffers in placement's own repair, though,
so the ECO of tp-so5 still inserted 114; there setup held (+23.9 ps after
the functional pass). The change keeps the buffers that reach the later
stages, but tp-so5 does not show that it is what held setup there; the ECO
with its midway slew buffers stays exposed to the same loss. A second trial
that inserted the bare ports' buffers before global routing was stopped at
its ECO once tp-so5 had passed sign-off's subset, and is not part of the
flow.
