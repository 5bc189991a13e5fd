.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==========================================================================

==================================
ANORTHITE-SF design review
==================================

1 Scope
=======

The plan was reviewed twice before design work, against the requirements
alone, by working concrete cases through it and by recomputing its budgets.
Every fault that a review could show is listed below with its failing case,
its severity, the fix now in *ANORTHITE-SF specification* (or the reason
for none) and the testbench run or check that covers it. A serious fault
loses a holder, a response or a budget. A minor one loses a margin or a
check. Testbench runs are named by their ``+test`` value, and all but
isolation run under sign-off. The isolation run needs a hook that forces a
slice's ports, so it runs among the project's checks. Every run and check
named below exists and passes, except where an entry is marked open or not
yet run.

2 First review
==============

The faults found in the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A FILL to a full set evicts region A (holder g1). While A waits behind
       the back-invalidation port, a LOOKUP of A reports no holder although
       g1 still holds it.
     - serious
     - LOOKUPs also search the slice's back-invalidation queue, with each
       victim's level mask.
     - victims
   * - 2
     - A FILL three cycles behind a same-set FILL reads the set before the
       first write retires and takes the same free way, so the first FILL's
       entry is lost after its response. A FILL one cycle behind would need
       the older result inside its own S3 cycle.
     - serious
     - S3 forwards from the S5 write register and a retired-write register.
       An update directly behind takes the result from S5 into S4, and a
       LOOKUP directly behind is ordered before the update.
     - ordering, pipeline model
   * - 3
     - FILLs from both banks of a slice reach the shared update datapath in
       one cycle. One waits a cycle in S3, so its bank loses two slots.
     - serious
     - An update token per slice at S0 admits one update a cycle, and the
       other bank issues a LOOKUP.
     - ordering, with the slot assertion and the token order checked to
       the cycle
   * - 4
     - Uniform random FILLs evict up to two victims a cycle against half a
       victim a cycle on the back-invalidation port. Once the queue is full,
       each evicting FILL holds S4 for about 16 cycles and both banks stop.
     - serious
     - A queue entry is reserved at S0. A FILL without one waits in its
       request queue while LOOKUPs pass, and the specification states the
       eviction rate that the port bounds.
     - evict
   * - 5
     - With two-entry request queues and a credit round trip of 3 to 4
       cycles, one port sends at most 0.5 to 0.67 requests a cycle into one
       bank, so four ports streaming 32 KB blocks reach only 2.0 to 2.7
       LOOKUPs a cycle.
     - serious
     - Four-entry request queues per port and bank, with one spine register
       each way.
     - workload, stream
   * - 6
     - A FILL held during the drain raised the rail request about 12 ns
       after it fell, while pwr_sf_ack was still high. The sweep ran and
       the clamps opened on a rail that the regulator then switched off.
     - serious
     - A four-phase handshake. OFF is reached only after pwr_sf_ack falls,
       and power-up starts only from OFF.
     - power
   * - 7
     - A LOOKUP sent to slice 3 in the cycle that the router stopped arrived
       after the controller read the empty flags, and the slice reset
       dropped it without a response.
     - serious
     - An outstanding request count per slice, and eight settling cycles
       before bi_idle is trusted.
     - power
   * - 8
     - rst_sf_n falls within a cycle while a ready flop with synchronous
       reset stays high, so at the next edge the master counts a transfer
       that the reset discards.
     - serious
     - Each port's ready and valid are gated by the asynchronously asserted
       reset of its domain.
     - reset_sf, reset_h, reset_min
   * - 9
     - Event counters in the hclk domain receive up to 16 clk_sf events per
       hclk cycle, and a crossing passes at most one.
     - serious
     - Counters and the parity log stay in clk_sf and are copied to the
       registers by a snapshot.
     - workload and random, with the SNAP registers of every run checked
       against the reference model
   * - 10
     - A way whose valid bit flipped was taken as free and rewritten with
       good parity. A flipped holder bit let a RELEASE invalidate an entry
       that another group still held.
     - serious
     - A way that fails parity is locked. It is never free, hit, partner,
       victim or written, and LOOKUPs of its set report every group.
     - parity
   * - 11
     - hresetn alone could change the rail request.
     - minor
     - The request is a level from the clk_sf controller, carried to
       pwr_sf_req by flops without reset.
     - reset_h
   * - 12
     - The clamp release path was timed in no mode.
     - minor
     - func no longer holds the clamp enable, and held requests pass only
       after the sweep_done check.
     - sign-off timing in func, whole runs of both levels
   * - 13
     - Scan shift could drive pwr_sf_req and switch the rail.
     - minor
     - test_mode holds pwr_sf_req high.
     - scan shift simulation
   * - 14
     - A sweep of every way at once draws about 256 mW of macro power (64
       macros at 4 mW), above the workload at which IR drop is signed off.
     - minor
     - One way per bank a cycle, 1,024 cycles at WAYS = 4.
     - sweep-window power
   * - 15
     - The macro's Liberty view counts 2.69 pJ on every clock, 2.82 mW with
       leakage whether accessed or not, against 1.45 mW by the rule at a
       duty of 0.31. The project's adder would be negative, and IR drop
       would be signed off at more than the specified load.
     - serious
     - A clock gate per macro in the wrapper, and an adder of
       0.171 + 1.01d mW per macro.
     - sign-off power of both levels (sl-so1, tp-rt3). Macro power against
       the rule is open at +8.5% against 5%
   * - 16
     - Alternating VDD_SF and VSS bumps 50 um apart give each rail one bump
       every 71 um, and VDD straps over the slices take a third of the M8
       and M9 metal, so the top's share of the drop is not met.
     - serious
     - Only VDD_SF and VSS over the slices, a bump row on the spine's centre
       line, sign-off fed over each bump's footprint, the split at 2.5% top
       and 0.5% slice of 1.25 times the load, and straps sized from an IR
       run on the first floorplan.
     - sign-off IR per rail at both levels (sl-so1, tp-rt3)
   * - 17
     - The shared update datapath and an eviction rate near the
       back-invalidation port's capacity break the one-cycle stall.
     - serious
     - As rows 3 and 4.
     - as rows 3 and 4
   * - 18
     - The slice's cell area was taken as a floor and the die had no margin.
       With about 4,100 scan flops and hold buffers the cells take about
       3,600 um2.
     - minor
     - A slice core of about 157 x 105 um, and the die derived from the
       outlines.
     - first synthesis and placement, utilization and SLVT share of the slice
   * - 19
     - The WAYS rule could never change WAYS, since one way is only about
       1,000 cells a slice, and the cell ceiling of the limits was read as
       the planned size.
     - minor
     - WAYS takes the value nearest 208,000 cells, with trial syntheses at 3
       and 5 ways when the 4-way total is more than 2% off. The ceiling
       stays at twice each level's estimate, as a guard against a runaway
       synthesis.
     - first synthesis at each level, recorded in the runs

The spine's routing, about 1,300 wires across its west half, was checked
and is not a fault if part of the long wiring uses M2.

3 Second review
===============

The faults found in the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 20
     - A victim accepted by the back-invalidation port is still held by its
       groups until they invalidate. A LOOKUP in that time reports no
       holder, and a drain that trusts empty queues can power down with
       invalidations pending.
     - serious
     - A victim stays visible until bi_ack returns its id. The acknowledge
       has no ready and is always taken, and the drain waits for every
       acknowledge.
     - victims, power
   * - 21
     - With one power-down command, a FILL that arrives after software
       checked the tiles but before the drain begins is recorded and then
       lost at power-off, while the tile holds the data, so later LOOKUPs
       answer empty.
     - serious
     - HOLD holds new FILLs, software confirms the flush and sends SLEEP,
       and a FILL in HOLD cancels the power-down.
     - power
   * - 22
     - Software that clears a locked way erases the holders that the way
       recorded while tiles may hold the data, so later LOOKUPs of the
       region miss.
     - serious
     - No software clear. The way stays locked until the sweep after the
       next power-up, which requires the tiles flushed.
     - parity
   * - 23
     - A LOOKUP ordered before a FILL of the same region does not report
       the filling group. A tile that had already read memory could keep
       data that the host's snooped write then changes.
     - serious
     - A tile sends its memory read only after the FILL response, and the
       home completes a snooped write before it serves later reads of the
       region.
     - ordering for the filter's part. The tile and home rules lie outside
       the block and are stated in the integration notes
   * - 24
     - A RELEASE updated outside the FILL path reads the set before a
       same-set FILL one cycle ahead has written it, and its write-back
       erases the FILL's new holder.
     - serious
     - RELEASE takes the update token, the S4 update, the S5-to-S4 bypass
       and the one-cycle write stall of FILL, without a queue reservation.
     - ordering
   * - 25
     - With one response queue per slice, a response for a port that holds
       rsp_ready low blocks the slice's responses to every other port, and
       with them both banks.
     - serious
     - A response queue per port in each slice, sent against credits to a
       buffer per slice and port in the top, and each port's arbiter over
       the eight slice buffers and the top's own answers.
     - stream, workload

4 Later findings
================

The faults below were found while the specification was written. Their fixes
are part of it, except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 26
     - rst_sf_n asserted in DOWN, after the rail request fell and before
       pwr_sf_ack fell, restarts the controller in UP. Raising the request
       at once lets the sweep start on a rail that the regulator is still
       switching off.
     - serious
     - In reset the request rises while the acknowledge is low and falls
       only until it has been low once in that reset, so it changes only
       where it equalled the acknowledge. UP raises a low request only
       after pwr_sf_ack has fallen. A reset with the rail on and stable
       switches it off and on once, however long it lasts.
     - reset_sf, in DOWN and UP with a slow regulator; reset_hold, a reset
       held through several regulator round trips with the rail on and
       with it off
   * - 27
     - pwr_sf_ack captured by flops that hresetn resets reads low to the
       controller during hresetn while the rail is on.
     - serious
     - The capture flops have no reset.
     - reset_h, with hresetn in the cycles around pwr_sf_ack falling in
       DOWN and rising in UP
   * - 28
     - At WAYS = 5 the sweep takes 1,280 cycles against the top's fixed
       count of 1,040, so every slice is isolated after each wake. The
       2-bit way fields of perr_info and SNAP_PLOG are also too narrow.
     - serious at 5 ways, none at 4
     - The sweep count (SETS x WAYS + 16, 1,296 cycles) and the way fields
       are derived from WAYS in the package.
     - power, at WAYS = 5, and isolation for the path of a slice whose
       sweep fails
   * - 29
     - The drain holds LOOKUPs and FILLs wait for queue entries, so a node
       whose acknowledgements wait for a fabric response deadlocks.
     - serious
     - None in the block. The integration notes require acknowledgements
       that never wait for a fabric response.
     - protocol model, in which an acknowledge that waits for a FILL
       response deadlocks, and evict, whose node acknowledges without
       waiting while the queue is full
   * - 30
     - A group's FILL of region X is applied but its response is delayed.
       Another group's fills evict X, the first group acknowledges the
       victim because it holds nothing yet, and then uses the late data, so
       lookups of X miss.
     - serious
     - A group that is invalidated while its FILL of a covered region is
       outstanding drops that FILL's data (interface specification,
       section 4.2). Holding the acknowledge instead deadlocks on a full
       queue.
     - protocol model, with and without the rule
   * - 31
     - A FILL applied before HOLD is answered during DRAIN, so the rail goes
       off while its group holds data.
     - serious
     - SLEEP requires every FILL that passed the top to be answered and its
       data dropped (interface specification, section 5).
     - protocol model, with and without the rule

5 Column stage
==============

The column registers of the request broadcast, the victim registers beside
the clamps and the registered acknowledge were reviewed in the same way.
The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 32
     - With the victim register beside each clamp, the merge's flag of a
       slice still shows a taken victim two cycles after the take. A
       hold-off count of two lets the merge choose the slice on that flag.
       When the slice has no further victim, the merge sends the word that
       the slice shows without a valid, with the id and data of an old
       queue slot, and the slice ignores the take.
     - serious
     - A count of three after each take (specification, section 3.7). A
       register added on the take or on the flags needs a count of four.
     - victims, which fails with a count of two (a victim sent again and
       victims that were never evicted)
   * - 33
     - The column register lengthens the credit round trip to five cycles.
       With four-entry request queues one port sends four requests in five
       cycles into one bank, so four ports that stream into their own banks
       reach 3.2 LOOKUPs a cycle.
     - serious
     - Five-entry request queues (specification, section 3.5).
     - stream, which requires 3.96 LOOKUPs a cycle
   * - 34
     - The top now takes from one slice at most once in six cycles. Victims
       that come from one slice leave at a sixth of a victim a cycle, and
       from two slices at a third, below the half a victim a cycle that
       section 3.6 gives as the sustained rate while acknowledgements keep
       up.
     - minor
     - Section 3.6 gives the sustained rate as the lowest of half a victim
       a cycle, a sixth for each slice that evicts, and the rate that the
       acknowledgements allow.
     - evict, which holds each slice to a sixth of a victim a cycle and
       requires one or two slices evicting alone to reach it (0.167 each in
       tp-tb1). Every run checks that two victims of one slice appear on
       ``bi_data`` at least six cycles apart, and evict prints the smallest
       spacing (6 in tp-tb1). A merge that chooses from the input register's
       valid takes every five cycles and fails evict and victims on this
       check alone.
   * - 35
     - The credit return is not registered at the top. It crosses the spine
       in one cycle from an outer slice's credit register to the counters
       at the centre, the span that the column register cut on the way
       out. On the top of tp-rt3 it arrives 735.2 ps after the slice's mean
       register arrival (``u_slice_3``, ``req_credit[0]``), and the slice
       of sl-ol1 misses the 790 ps budget that follows by 96.8 ps.
     - serious
     - Open. A register on the return makes the round trip six cycles and
       needs six-entry queues (specification, section 3.5).
     - Not covered. Slice sign-off against budgets from a top with the
       column stage, which has not run.
   * - 36
     - Each slice's victim word register is clocked in every cycle in which
       the slice shows no victim, which is nearly every cycle, so 600 flops
       and eight clock gates run with the clock although the word changes
       only when a victim appears.
     - minor
     - The gate is enabled by the clamped ``bi_valid`` while the register's
       own valid is low, so the same word loads in the same cycle, once per
       victim (specification, section 10.4).
     - victims and evict on the RTL with the change, whose victims are
       unchanged at the ports (tp-tb1), and the top's sign-off power

6 Release 1.2 broadcast ECO
===========================

The release 1.2 change, the broadcast mode made as an ECO on the routed
release 1.1 top (*ANORTHITE-SF specification*, section 12), was reviewed
in the same way against the requirements, the interface and the release
1.1 top. The faults found are listed below. Their runs belong to the ECO,
recorded in tp-eco1 and tp-eco2, and in the release 1.2 call's sign-off
of the ECO top (tp-so12, as tp-so10 before it on the same layout) and its
project checks (ck-10, as ck-8).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 37
     - A flag kept in the power controller at the west end of the spine
       drives the four response output registers up to about 600 um away.
       At 330 um the wire alone is about 62 fF against the 46 fF that the
       flop's output may drive, and at 600 um its RC is about 1.4 ns, so
       sizing the new cells cannot close the path. A new ungated flop
       stitched beside gated chain neighbours needs delay cells on its scan
       link, which sizing cannot give either.
     - serious
     - The synchroniser that makes the flag stands beside the response
       crossbar, so the long wire is the hclk to clk_sf crossing, bounded at
       1.0 ns. The ECO may add repeaters at the flow's 150 um spacing and
       delay cells on its own new nets, counted in its 80 cells
       (specification, section 12.2).
     - Passed. The ECO's report in tp-eco2, with no slew, capacitance
       or fanout violator, and sign-off timing and flat timing of the ECO
       top in all three modes
   * - 38
     - The spine core of the routed top is about 84% fill after the finish
       step, so every new cell displaces fill. The frozen placement check
       reports the removed fill as removed start cells, and any refill
       counts as added cells against the cell goal.
     - serious
     - Fill is removed only where new cells go, and the gaps are refilled
       with the ECO's own prefix. The installed frozen check takes neither
       fill nor new cells as changes to the start and fails an exception
       that matches no change, so its except list names the seven new
       clock sinks alone, and the ECO's own report counts the fill by
       prefix (118 removed, 149 added). The 80-cell goal counts logic cells
       by the ECO's own report, with sign-off's cells_added recorded beside
       it. The ECO leaves no gate without function.
     - Passed. Sign-off's frozen check on the ECO top (tp-so10, tp-so12): 71 cells
       added, none moved, removed or resized, and the ECO's report of 71
       logic cells
   * - 39
     - With the flag in clk_sf under rst_sf_n and its readback a SNAP field
       under hresetn, CMD 5 followed by rst_sf_n alone cleared the flag. The
       filter came back from the sweep answering from its own entries while
       SNAP_STATE bit 16 still read 1 until the next command. hresetn alone
       gave the opposite mismatch.
     - serious
     - The mode bit is an hclk register reset by hresetn alone and read
       back live as STATUS bit 3. It reaches clk_sf through a two-flop
       synchroniser that rst_sf_n clears, which follows the mode bit again
       within 3 cycles of that reset's end (interface, section 4.6).
     - Passed. broadcast_reset: CMD 5, then rst_sf_n alone in
       mid-traffic, after which every LOOKUP that a slice answers after the
       sweep is HIT with 0xF and STATUS bit 3 reads 1, and hresetn alone,
       after which readback and answers agree
   * - 40
     - The planned hclk copy of a clk_sf flag, for the readback, matched no
       crossing entry, while the plan stated that no crossing was new.
     - minor
     - As row 39. The one new crossing is the flag's synchroniser, hclk to
       clk_sf, with its own crossing entry in the ECO top's sign-off
       configuration.
     - Passed. Sign-off's crossings check on the ECO top (tp-so10, tp-so12), with no
       unlisted crossing

The review found the rest of the change sound. Codes 5 and 6 fit the 3-bit
command field and match no existing full-width compare, once the register
block's accepted range widens from 1 to 4 to 1 to 6. The override leaves
LOCKED and every answer of the top unchanged. The lookup latency stays 11
cycles. The port output paths were first to stay untouched, with the
override in front of the output register. The first ECO run showed that
form 81 ps short on the register's input paths (runs/tp-eco1.rst), so the
override moved behind the register with a flag flop loaded beside the
word, which the port paths' 184 ps of setup slack carries. The counters, the SNAP
load, the gate-level power cycle and the scan shift check are unaffected.

7 Release 1.3 repairs
=====================

Four faults were found in release 1.2 after its sign-off. The first three
are in the top's RTL and are in release 1.1's top as well. The repairs are
made in the RTL, and the top is synthesized and laid out again from it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Row
     - Fault
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 41
     - After a wake, answers of later LOOKUPs of a bank leave ahead of that
       bank's OFF answers still queued at the top, when the port held
       ``fabN_rsp_ready`` low. Each port's arbiter chose between the
       slices' buffers and the top's own with no order between the two.
     - serious
     - A flag per port, set by each OFF answer and cleared once the top's
       buffer of that port is empty, holds the port's requests back from
       the slices (specification, section 6.2). Throughput and latency are
       those of ON, where no OFF answer is given.
     - wake_order
   * - 42
     - A held rst_sf_n cycles VDD_SF off and on at the regulator's pace,
       since the request followed the acknowledge in every cycle of the
       reset.
     - serious
     - As row 26: the request changes at most once each way in a reset.
     - reset_hold
   * - 43
     - rst_sf_n cleared the snapshot bank at its first edge while hclk could
       be copying it after STATUS.busy fell, so a SNAP register could read a
       mix of old and cleared bits. The crossing's waiver rested on a
       reason that the RTL did not keep.
     - serious
     - hclk copies the bank as the acknowledge arrives, while the request
       is high, and the clear waits until clk_sf sees no request
       (specification, section 5.3).
     - snap_reset with the snapshot hook, rst_sf_n in each cycle from the
       command's write until after busy falls; sign-off's crossings check
   * - 44
     - The floorplan checks of both levels passed when their script stopped
       on an error after its first check line, since the recipe's status
       was that of a pipe's last command.
     - serious
     - Both targets fail unless the script exits 0 and its log ends with
       ``check: 0 failed``.
     - check-slice-negative and check-top-negative, with a port left
       without a pin and a scan flop's QN left unconnected
