.. ==========================================================================
.. integration.rst
.. What chip integration must provide and know
.. ==========================================================================

==================================
ANORTHITE-SF integration notes
==================================

1 Block
=======

ANORTHITE-SF is delivered as the hard block ``sf_top``, which holds eight
placed copies of the hardened slice ``sf_slice``. The top's own logic is on
VDD, which must stay on. The slices are on VDD_SF, which the package
regulator switches through the power handshake. VSS is common. Ports,
registers and behaviour are given in *ANORTHITE-SF interface*, and the
design and its budgets in *ANORTHITE-SF specification*.

Unless stated otherwise, the figures in these notes come from the release
1.1 build (commit e6dad9b), which one ``make signoff`` made and signed off
in a clean clone (runs sl-so6 and tp-so8, project checks ck-6), followed by
``make handoff`` in the same build. The slice's netlist and layout equal
those of release 1.0 and of the earlier run sl-so2, whose name some tables
below keep. Against release 1.0 (commit 4ce009e) the top moved clk_sf to
the centre of the south edge and changed its clock tree, the order of its
two chains and its hold repair; its outline, the other pins and the
interfaces are unchanged.

Release 1.2 (commit ae41d8b) added a broadcast mode through two new
commands, made as an ECO on the routed release 1.1 top (section 9).
Release 1.3 keeps the mode and repairs three faults of the top's RTL
(section 10). Its top is laid out again from the RTL with release 1.1's
flow, floorplan and pin order, so the outline, the pins and their order,
the supply grid and the slice are unchanged, while the top's placement,
clock tree, routing and chains are new. Release 1.3 is commit 8ca7226, which one ``make signoff`` built and signed
off in a clean clone (runs sl-so11 and tp-so15, project checks ck-11), and
its views come from ``make handoff`` in the same build, in
``build/handoff``.
The figures in these notes remain release 1.1's unless section 10 states
otherwise.

2 Outline and pins
==================

2.1 Top
-------

The outline and pin layers of ``sf_top`` are listed below.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Outline                         741.744 x 287.82 um, class BLOCK
Signal layers                   M1 to M7
Supply layers                   M8 and M9, pins on M9
North edge pins                 579 on M7 (fabric ports, ``bi_``,
                                rst_sf_n, scan ports of chains 0 to 3)
South edge pins                 9 on M7 (clk_sf, scan ports of chains 4
                                to 7)
West edge pins                  90 on M4 (hclk, hresetn, test_mode,
                                scan_en, scan ports of chains 8 and 9,
                                AHB-Lite, power handshake)
=============================== ==========================================

The pins of fabric port n lie on the north edge above slice column n, and
the ``bi_`` pins and rst_sf_n at the centre of that edge. The scan ports of
each slice's chain lie on the die edge beside that slice. ``clk_sf`` enters
at the centre of the south edge, in the channel between slice columns 1 and
2, where its way to the farthest slice is shortest. Every other pin is on
the west edge. The pin order files in
``flow/sf_top`` list every pin with its edge, layer and position in the
order that the floorplan places them, and the hand-off carries them beside
the LEF.

2.2 Slice
---------

``sf_slice`` is 178.2 x 120.42 um (sl-so2). Its 503 signal pins lie on M5
along the long south edge, which faces the spine, and its supply pins VDD
and VSS are 22 M6 straps each. The slice routes on M1 to M6 only, so M7 and
above are free over it. The pin order file in ``flow/sf_slice`` lists the
slice's pins in edge order.

2.3 Placement of the slices
---------------------------

The slices stand in two rows of four about a spine 42.66 um high. The
channels between the columns hold no logic and are 7.992, 8.424 and
7.992 um wide from west to east. The origins in the layout of tp-so2
are listed below.

=========== ================ ==============
Instance    Origin (um)      Orientation
=========== ================ ==============
u_slice_0   2.160, 165.240   R0
u_slice_1   188.352, 165.240 R0
u_slice_2   374.976, 165.240 R0
u_slice_3   561.168, 165.240 R0
u_slice_4   2.160, 2.160     MX
u_slice_5   188.352, 2.160   MX
u_slice_6   374.976, 2.160   MX
u_slice_7   561.168, 2.160   MX
=========== ================ ==============

The north row is placed in R0 with its pins facing south, and the south row
in MX with its pins facing north. Each x origin is a multiple of 0.432 um, a
common multiple of the site width and the M3 to M5 pitches, and each y
origin lies on the row grid, so every copy's pins land on the top's tracks.
The slice abstract blocks M1 to M6 over the whole outline, with openings on
M5 over each pin at the south edge.

3 Power
=======

3.1 Rails and bumps
-------------------

The supply pins of ``sf_top`` are the M9 straps under each 16 um bump pad,
on a 50 um bump grid with one row on the spine's centre line. The rails are
listed below.

======== ========= ================= =====================================
Rail     Bumps     Pin shapes on M9  Placement
======== ========= ================= =====================================
VDD      8         16                Over the spine
VDD_SF   30        60                Over the slice rows
VSS      37        111               Over both, alternating
======== ========= ================= =====================================

Every bump must be connected, because sign-off fed each rail only at these
points. Inside the block, M8 and M9 carry the rails from the bumps, M7 takes
VDD_SF down to each slice's M6 pins, and the slice's own VDD pin is VDD_SF.
The block needs no power switch, since the regulator switches VDD_SF off
the die.

3.2 Static IR drop
------------------

The specification (section 8.2) allows 3% on each rail at 1.25 times the
merge-heavy workload, summed over both levels, and drop is linear in the
load current. The slice's static drop at the workload is given below.

======== ======== ============ ================================ ============
Rail     Level    Drop (%)     Worst point                      Run
======== ======== ============ ================================ ============
VDD_SF   slice    0.165        clkbuf_leaf_14_clk_sf            sl-so2
                               (81.8, 25.7)
VSS      slice    0.179        clkbuf_leaf_14_clk_sf            sl-so2
                               (81.8, 25.9)
======== ======== ============ ================================ ============

The top's drops of run tp-so8 are 0.92% on VDD (at _20753_, 244.5,
152.0 um), 1.49% on VDD_SF (at u_slice_7, 650.3, 61.7 um) and 1.17% on VSS
(at u_slice_5, 277.5, 62.1 um), within 2.0%. Summed with the slice's and
scaled to 1.25 times the workload, the rails read 1.15%, 2.07% and 1.68%
against 3%, as the hand-off's IR summary gives them (release 1.0: 1.28%,
2.07% and 1.68%). Both levels count the SRAM macros by their abstract power
view and the specification's rule, so all IR figures are estimates.

3.3 Clamps and power sequence
-----------------------------

Every slice output passes an ordinary gate in the top, beside the slice's
pin edge, which holds it at its idle value while the clamp enable is high.
The chip therefore needs no isolation cells of its own. The UPF in the
hand-off describes the two domains and these clamps as they stand in the
netlist. The block cannot see whether the tiles are flushed, so software
powers it down in three steps:

1. Write HOLD to CMD. New FILLs are held at their ports.
2. Flush the tiles by the node's own procedure.
3. Write SLEEP to CMD. The block drains, waits for every victim's
   acknowledge and switches VDD_SF off, then sets IRQ bit 0.

A FILL that arrives in HOLD cancels the power-down and sets IRQ bit 2, and
software must then start again from step 1. While the slices are off, the
top answers LOOKUPs and RELEASEs itself. A FILL or a WAKE command powers the
slices up. After power-up every set is swept invalid for 1,296 clk_sf
cycles before the clamps open, and IRQ bit 1 is then set. A parity error
locks its way until the next power cycle, which is the only way to clear
it.

3.4 Regulator handshake
-----------------------

``pwr_sf_req`` and ``pwr_sf_ack`` form a four-phase handshake in the hclk
domain. The regulator must meet the rules below.

* VDD_SF is switched on after ``pwr_sf_req`` rises, and ``pwr_sf_ack`` rises
  only once the rail is stable.
* VDD_SF is switched off after ``pwr_sf_req`` falls, and ``pwr_sf_ack``
  falls only once the rail is off.
* ``pwr_sf_ack`` never changes without a change of ``pwr_sf_req``. The block
  does not handle a rail that fails on its own.
* At power-on, hclk must run with ``pwr_sf_ack`` driven for two hclk
  cycles before rst_sf_n is released. The rail is then off, since it is
  switched on only after a rise of ``pwr_sf_req``, so the acknowledge is
  low. ``pwr_sf_req`` may be unknown until two
  hclk edges after that release, and the regulator must ignore it until
  then.

The block changes ``pwr_sf_req`` only while ``pwr_sf_ack`` equals it.
hresetn never changes it, and test_mode holds it high. Any delay of the
regulator is allowed, but the requests that wait at the ports wait for it
too.

4 Clocks and resets
===================

The block needs the two clocks below. They are asynchronous to each other.

====== ========== ========= ===============================================
Clock  Functional Shift     Pin
====== ========== ========= ===============================================
clk_sf 1.0 GHz    100 MHz   South edge, at the die's centre line
hclk   250 MHz    100 MHz   West edge
====== ========== ========= ===============================================

Both clocks must run whenever VDD is on. The power controller and the
slice reset count clk_sf cycles, and the regulator handshake is in the hclk
domain.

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
switches VDD_SF off and on once through the handshake when it was on,
however long the reset lasts, resets and
sweeps the slices, and holds every request at its port until the sweep has
ended. Requests that were accepted before the reset get no response, and a
victim whose first beat was taken is not completed. The first power-up after
rst_sf_n sets IRQ bit 1. hresetn resets only the AHB-Lite registers, and
fabric traffic, the back-invalidation port and the rail request carry on.
In release 1.2 hresetn also ends the broadcast mode, and rst_sf_n keeps it
(section 9.1).
The slice reset is generated inside the block and needs nothing from the
node.

5 Node rules
============

5.1 Back-invalidation agent
---------------------------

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
  acknowledgements lower the rate of evicting FILLs.

5.2 Tile and home rules
-----------------------

The block orders a LOOKUP before a FILL of the same region in some cases,
so the node must keep two rules:

* A tile sends its memory read for a region only after it has received the
  FILL response for that region.
* The home agent completes a write that a LOOKUP has snooped before it
  serves later reads of the region.

6 Scan
======

The block has ten scan chains. No chain crosses a power domain or a clock.
Shift runs at 100 MHz with test_mode and scan_en high. test_mode opens the
clamps, holds ``pwr_sf_req`` high and bypasses the reset synchronisers, so
VDD_SF must be on during test. The chains are listed below, with their
lengths as placement stitched them.

========== ========================= ========= ========= ==============
Chain      Ports                     Domain    Clock     Flops
========== ========================= ========= ========= ==============
0 to 7     scan_in[n], scan_out[n]   VDD_SF    clk_sf    7,504 each
8          scan_in[8], scan_out[8]   VDD       clk_sf    7,063
9          scan_in[9], scan_out[9]   VDD       hclk      255
========== ========================= ========= ========= ==============

The slice's length is that of sl-so2, and the top's that of release 1.3. Chains
8 and 9 are stitched again in the order of the top's clock tree once it is
built, so their order follows the tree and the final netlist gives it. The
project's scan shift simulation passed a pattern through all ten chains of
the final netlists (runs ck-2 to ck-6). ASAP7's scan flop has only an inverted
output, and repair may add inverters, so a chain may return the pattern
inverted. The test program must take each chain's polarity from its netlist.

7 Timing
========

7.1 Port budgets
----------------

The budgets below are the delays outside the block that it is signed off
with, each with a minimum of 0 ns. They count from the mean clock arrival at
the block's registers.

=============================== ====== ============ ============= ==========
Ports                           Clock  Input delay  Output delay  Modes
=============================== ====== ============ ============= ==========
fab0\_ to fab3\_                clk_sf 400 ps       400 ps        func,
                                                                  sf_off
bi\_                            clk_sf 450 ps       450 ps        func,
                                                                  sf_off
ahb\_, pwr\_                    hclk   1.8 ns       1.8 ns        func,
                                                                  sf_off
rst_sf_n, hresetn               none   1.0 ns bound               func,
                                                                  sf_off
scan_in, scan_out               none   1.0 ns bound 1.0 ns bound  func,
                                                                  sf_off
Every port but the clocks       clk_sf 3.0 ns       3.0 ns        shift
or hclk
=============================== ====== ============ ============= ==========

In shift the hclk side (hresetn, ``ahb_``, ``pwr_``, ``scan_in[9]`` and
``scan_out[9]``) counts against hclk and every other port against clk_sf.
The resets and the scan ports carry a maximum delay without clock latency
in the functional modes and no hold check. The crossings between the clocks
are bounded to 1.0 ns in every mode.

7.2 Delivered constraints
-------------------------

The constraints of the project give each budget against a reference
register whose clock arrival is nearest the mean. The hand-off carries each
mode's constraints for each corner with those delays resolved to numbers
that count from the ideal clock edge at the port, so the files source
nothing. Each was written from the routed database, the extracted
parasitics and the mode's constraints, read in the order that sign-off
reads them. The reference register's early and late clock arrival at that
corner then replaces the reference as follows:

* An input's maximum delay gets the late arrival and its minimum the early
  one.
* An output's maximum delay loses the early arrival and its minimum the
  late one.

Inputs are then timed exactly as sign-off times them. Outputs lose the
credit for the clock path that the launching register shares with the
reference register, so they read worse than at sign-off. Every file states
its reference register and that register's early and late arrival in its
first lines. Times are in ps and loads in fF.

The mean clock arrival at the registers, from which the budgets count, is
listed below in ps for the functional mode, as sign-off read it in tp-so5
and sl-so2 (release 1.1, whose clk_sf enters at the centre of the south
edge). Release 1.0 read 805.4, 580.6 and 450.6 ps for the top's clk_sf.

======== ======= ======= ======= =======
Level    Clock   Slow    Typical Fast
======== ======= ======= ======= =======
sf_top   clk_sf  562.8   415.9   332.9
sf_top   hclk    167.6   127.0   103.9
sf_slice clk_sf  286.0   198.6   149.7
======== ======= ======= ======= =======

sf_off reads within 2 ps of these, and shift the same. The hand-off of the
release layouts cannot complete until the top's IR check has run, so no
delivered file has been written for them yet.

7.3 Timing views
----------------

The Liberty views of both levels are written one corner a session, because
a session with several corners gave the fast view the slow clock-to-output.
The top's view was written with the slices' own views loaded. Timing through
the SRAM macros rests on their typical-only Liberty with 10% derates, so
every Liberty view is an estimate. The top's view leaves out the bounds that
name ``-to`` or ``-through`` (the crossings and the scan ports), so it times
them tighter than the block.

8 Hand-off views
================

``make handoff``, called after ``make signoff`` in the same build, gathers
the views below in ``build/handoff`` (the variable HANDOFF moves it). It
fails on any missing input, on a GDS, DEF or mode constraint file that
differs from the one sign-off judged, and on an IR report whose rail
carries no load. ``MANIFEST.tsv`` lists every file with its level, view,
corner or mode, size and SHA-256, and the commit it was built from. The
files of each level are listed below.

======================= ===================== ==============================
View                    Files                 Note
======================= ===================== ==============================
GDS                     LEVEL.gds             The top with the slices merged
LEF                     LEVEL.lef             Pins, obstructions, supply pins
Liberty                 LEVEL_CORNER.lib      Slow, typical, fast; estimate
Netlist                 LEVEL.v               As sign-off read it
Netlist with supplies   LEVEL.pg.v            Supply pins and physical cells,
                                              for LVS
SPEF                    LEVEL_CORNER.spef     One set of RC rules serves
                                              every corner
SDC                     LEVEL_MODE_CORNER.sdc func, sf_off, shift at each
                                              corner
IR reports              ir/NET.log,           Each rail; estimate
                        ir/NET.voltage.csv
Pin order               pins.*                As the floorplan places them
UPF                     sf_top.upf            Top only
IR summary              ir_summary.txt        Worst point per rail and the
                                              summed 1.25x figure
======================= ===================== ==============================

The top's LEF blocks M1 to M8 over the whole outline, with an opening over
every signal pin grown by the layer's spacing, and blocks M9 everywhere but
over the supply pins. The hand-off checks the pins and directions of both
LEF views against their layouts, that each supply pin is reachable from the
layer above it, that no signal pin lies under an obstruction and that the
obstructions cover the outline. It checks that each delivered constraints
file holds only constraints and numeric port delays.

The files that sign-off records (GDS, DEF, mode constraint files, slice
views) are compared with its checksums. The constraint files that the mode
files source are not recorded by sign-off, so only a build from a clean
checkout ensures that they are the ones it read.

9 Release 1.2
=============

9.1 Broadcast mode
------------------

Release 1.2 adds a broadcast mode for bring-up, and as a fallback in the
field when a filter fault is suspected. While the mode is in effect, every
LOOKUP that a slice answers returns HIT with all four holder groups, so
every host snoop reaches every group. A LOOKUP of a set with a locked way
still answers LOCKED, and the answers of the top while the slices are off
or a slice is isolated still carry OFF. FILL, RELEASE, back-invalidation
and the counters work as in release 1.1, so the node must still
acknowledge every victim. The filter goes on recording every FILL and
RELEASE and may over-report, so the mode can be entered and left at any
time, in any power state, without a flush of the tiles.

Software switches the mode as follows:

1. Wait until STATUS.busy is clear, because a command written while it is
   set is ignored.
2. Write 5 (BROADCAST_ON) or 6 (BROADCAST_OFF) to CMD. STATUS bit 3 shows
   the new setting from this write on.
3. Wait for STATUS.busy to fall. The new setting is then in effect at every
   fabric port. Responses that leave before this may carry either setting.

The commands change no power state, and like every command they load the
SNAP registers with the last snapshot. hresetn clears the mode, so software
that depends on it must write BROADCAST_ON again after an hresetn. rst_sf_n
keeps the mode, and every response after the sweep follows it. The exact
rules are in *ANORTHITE-SF interface*, section 4.6.

9.2 Views and test
------------------

The ECO keeps the top's ports, pins, pin order, outline, placement and
clock tree, and the slice is that of release 1.1. The pins and outline of
the LEF and the pin order files are therefore unchanged. The top's GDS,
netlists, SPEF, Liberty views and delivered constraints of release 1.2
come from the ECO top, which holds release 1.1's routed top with the new
cells added. The mode constraints and the UPF are those of release 1.1,
because every new cell is in the top on VDD and the one new crossing,
hclk to clk_sf, falls under the bound between the two clocks.

Chain 8 takes the two flops of the mode's synchroniser and the four ports'
flag flops, and chain 9 the mode bit, each beside its nearest neighbour in
the chain. The test program must
take the length, order and polarity of both chains from the ECO top's
netlist.

10 Release 1.3
==============

Release 1.3 changes three behaviours at the ports, each given in
*ANORTHITE-SF interface*:

* After a wake, a port's requests pass to the slices only once the OFF
  answers that the top gave that port have left its buffer, so a port that
  holds ``fabN_rsp_ready`` low keeps its later requests waiting until it
  takes them (interface, section 4.5).
* During rst_sf_n the rail request changes at most once each way, so a
  reset with the rail on switches VDD_SF off and on once however long the
  node holds it, and a reset with the rail off switches it on at most once
  (interface, section 5). At power-on the acknowledge must be low, as the
  handshake's rules imply (section 3.4).
* rst_sf_n clears the last snapshot while clk_sf sees no command request,
  and the SNAP registers load the snapshot as the command's acknowledge
  arrives (interface, section 6).

The top's views are those of the new layout: GDS, netlists, SPEF, Liberty
views and delivered constraints. Its LEF keeps release 1.1's outline and
pins, the mode constraints and the UPF are unchanged, and chain 8 holds
7,063 flops and chain 9 255, in the order of the new clock tree. The test
program must take the length, order and polarity of both chains from the
release 1.3 netlist.

