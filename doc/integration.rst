.. ==========================================================================
.. integration.rst
.. What chip integration must provide and know
.. ==========================================================================

==================================
ANORTHITE-SF integration notes
==================================

1 Block
=======

ANORTHITE-SF is delivered as the top level ``sf_top`` with eight placed
copies of the hardened slice ``sf_slice``. The top is on VDD, which must stay
on. The slices are on VDD_SF, which the package regulator switches through
the power handshake. Ports, registers and behaviour are given in
*ANORTHITE-SF interface*, and the design and its budgets in *ANORTHITE-SF
specification*. These notes list what the surrounding node must provide.

2 Clocks
========

The block needs the two clocks below. They are asynchronous to each other.

====== ========== ========= ===============================================
Clock  Functional Shift     Pin
====== ========== ========= ===============================================
clk_sf 1.0 GHz    100 MHz   West edge, at the spine
hclk   250 MHz    100 MHz   West edge
====== ========== ========= ===============================================

Both clocks must run whenever VDD is on. The power controller and the
slice reset count clk_sf cycles, and the regulator handshake is in the hclk
domain.

3 Resets
========

The resets are listed below. Both are active low, asserted asynchronously
and released inside the block through synchronisers.

=========== ========= ================= =====================================
Reset       Domain    Minimum length    Condition for asserting it
=========== ========= ================= =====================================
rst_sf_n    clk_sf    16 clk_sf cycles  The tiles hold no streamed data,
                                        and hclk runs
hresetn     hclk      4 hclk cycles     None
=========== ========= ================= =====================================

rst_sf_n empties the filter. It restarts the power controller, which
switches VDD_SF off and on through the handshake when it was on, resets and
sweeps the slices, and holds every request at its port until the sweep has
ended. Requests that were accepted before the reset get no response, and a
victim whose first beat was taken is not completed. The first power-up after
rst_sf_n sets IRQ bit 1.

hresetn resets only the AHB-Lite registers. Fabric traffic, the
back-invalidation port and the rail request carry on. The slice reset is
generated inside the block and needs nothing from the node.

4 Regulator handshake
=====================

``pwr_sf_req`` and ``pwr_sf_ack`` form a four-phase handshake in the hclk
domain. The regulator must meet the rules below.

* VDD_SF is switched on after ``pwr_sf_req`` rises, and ``pwr_sf_ack`` rises
  only once the rail is stable.
* VDD_SF is switched off after ``pwr_sf_req`` falls, and ``pwr_sf_ack``
  falls only once the rail is off.
* ``pwr_sf_ack`` never changes without a change of ``pwr_sf_req``. The block
  does not handle a rail that fails on its own.
* At power-on, hclk must run with ``pwr_sf_ack`` driven for two hclk
  cycles before rst_sf_n is released. ``pwr_sf_req`` may be unknown until two
  hclk edges after that release, and the regulator must ignore it until
  then.

The block changes ``pwr_sf_req`` only while ``pwr_sf_ack`` equals it.
hresetn never changes it, and test_mode holds it high. Any delay of the
regulator is allowed, but the requests that wait at the ports wait for it
too.

5 Power-down by software
========================

The block cannot see whether the tiles are flushed, so software powers it
down in three steps:

1. Write HOLD to CMD. New FILLs are held at their ports.
2. Flush the tiles by the node's own procedure.
3. Write SLEEP to CMD. The block drains, waits for every victim's
   acknowledge and switches VDD_SF off, then sets IRQ bit 0.

A FILL that arrives in HOLD cancels the power-down and sets IRQ bit 2, and
software must then start again from step 1. While the slices are off, the
top answers LOOKUPs and RELEASEs itself. A FILL or a WAKE command powers the
slices up, and IRQ bit 1 is set when they are swept and open. A parity
error locks its way until the next power cycle, which is the only way to
clear it.

6 Back-invalidation agent
=========================

The node receives each victim in two beats on ``bi_data`` and must return
the victim's 7-bit id on ``bi_ack_id`` with ``bi_ack_valid`` once every
holder group in the victim has invalidated its sectors. The rules are
listed below.

* An acknowledge is sent only for a victim whose second beat was taken, and
  only once.
* The acknowledge channel has no ready, so the block takes an acknowledge in
  every cycle in which ``bi_ack_valid`` is high.
* An acknowledge must never wait for a fabric response. The block holds
  LOOKUPs while it drains and holds FILLs that find no free victim entry,
  so such a wait deadlocks.
* Each slice holds 16 victims until they are acknowledged. To sustain the
  full eviction rate of half a victim a cycle spread over the eight slices,
  a victim must be acknowledged within 256 cycles of the FILL that evicted
  it, on average (*ANORTHITE-SF specification*, section 3.6). Slower
  acknowledgements lower the rate of evicting FILLs. A port whose FILL
  waits also holds its later requests to that bank, but the other ports
  carry on.

7 Tile and home rules
=====================

The block orders a LOOKUP before a FILL of the same region in some cases,
so the node must keep two rules:

* A tile sends its memory read for a region only after it has received the
  FILL response for that region.
* The home agent completes a write that a LOOKUP has snooped before it
  serves later reads of the region.

8 Port timing budgets
=====================

The budgets below are the delays outside the block that it is signed off
with. The node's wiring and registers must meet them.

=============================== ====== ============ =============
Ports                           Clock  Input delay  Output delay
=============================== ====== ============ =============
fab0\_ to fab3\_                clk_sf 400 ps       400 ps
bi\_                            clk_sf 450 ps       450 ps
ahb\_, pwr\_                    hclk   1.8 ns       1.8 ns
scan_in, scan_out (shift)       both   3.0 ns       3.0 ns
=============================== ====== ============ =============

The pins of fabric port n are on the north edge above slice column n,
``bi_`` pins at the centre of the north edge, and all other pins on the west
edge.

9 Scan
======

The block has ten scan chains, eight through the slices and one for each
clock in the top, listed in *ANORTHITE-SF interface*, section 7. No chain
crosses a power domain or a clock. Shift runs at 100 MHz with test_mode
and scan_en high. test_mode opens the clamps, holds ``pwr_sf_req`` high and
bypasses the reset synchronisers, so VDD_SF must be on during test.

10 Hand-off views
=================

The views below are built by one clean run of the block's make flow for
each level.

======================= ======================================================
View                    Content
======================= ======================================================
GDS                     Both levels, the slice merged into the top
Netlist                 Both levels, with scan chains stitched
LEF                     Both levels, with the pin order of the block
Liberty                 Both levels, slow and fast corners
SPEF                    Both levels
SDC                     func, sf_off and shift
UPF                     The two domains and the clamps
IR reports              Each rail, at each level
======================= ======================================================

Figures that rest on the SRAM macro's timing or power are estimates,
because the platform gives the macro only an abstract and a typical-corner
Liberty view.
