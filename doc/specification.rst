.. ==========================================================================
.. specification.rst
.. Design, floorplan and budgets of the filter
.. ==========================================================================

==================================
ANORTHITE-SF specification
==================================

1 Design
========

ANORTHITE-SF is the snoop filter of an accelerator node. It records which
4 KB regions the compute tiles hold from streamed fills, with one bit for
each 128-byte sector, so that a host snoop is sent only to the holder groups
that may hold the data. The filter may report a group that no longer holds
the data, but it never leaves out a group that does.

The design is built in ASAP7 at 1.0 GHz as two levels. The hardened slice
``sf_slice`` is placed eight times (``u_slice_0`` to ``u_slice_7``). Each
slice holds two banks of 256 sets, one 256x64 macro per way and bank, and a
queue of victims waiting for back-invalidation. The top ``sf_top`` contains
the fabric ingress and router, the response crossbar, the merge of the eight
victim queues onto the back-invalidation port, the power controller and the
AHB-Lite registers.

The slices sit on VDD_SF, which the package regulator switches off while the
node idles with its tiles flushed. The top sits on VDD, which stays on, and
clamps every slice output to its idle value while VDD_SF is off. After
power-up every set is swept invalid before the clamps open.

What is visible at the ports and registers, with the field positions and
codes, is given in *ANORTHITE-SF interface*. This document gives the
function behind it, the structure, the floorplan and the budgets.

Release 1.2 added a broadcast mode (section 2.7) as an ECO on release 1.1's
routed top (section 12). Release 1.3 carries that change and three repairs
in the top's RTL, and the top is laid out again from it (section 13).
Nothing in the slice changes.

2 Function
==========

2.1 Region map
--------------

A request names a region by its number r (physical address bits 47:12). Bits
r[5:3] select the slice, r[6] the bank and r[14:7] the set, and the
remaining bits form the 24-bit tag {r[35:15], r[2:0]}. The exact positions
are those of *ANORTHITE-SF interface*, section 3.

Because r[2:0] stays in the tag, the eight regions of an aligned 32 KB block
share one set, and an entry can stand for 2, 4 or 8 of them. A stream of
consecutive regions moves to the next slice every 32 KB and to the other bank
every 256 KB, so streams from different ports spread over the banks.

2.2 Entry format
----------------

Each entry is one 64-bit word, stored in one macro. It contains the tag, a
valid bit, the merge level L (0 to 3), the holder-group mask, one even parity
bit and the sector bitmap. An entry of level L compares all tag bits except
the L lowest, so it covers the 2^L aligned regions that share the others. Its
bitmap and holder mask are the OR over those regions. The entries of a set
never overlap, so at most one of them covers a region. An all-zero word is a
valid, empty entry with correct parity.

2.3 Operations
--------------

Every request gets exactly one response on the port that sent it, carrying
the request's id. Op code 3 is handled as a LOOKUP and returns 3 in the
response's op field.

A LOOKUP of region r with sectors s is answered from every source that covers
r and whose bitmap shares a sector with s. The sources are the covering entry
of the set and every victim in the slice's back-invalidation queue that has
been written and not yet acknowledged. The answers are shown below.

===================================== ========= ======================== =====
Condition                             Status    Holders                  Level
===================================== ========= ======================== =====
A way of the set is locked            LOCKED    0xF                      Entry
Some source matches                   HIT       OR over matching sources Entry
No source matches                     MISS      0                        Entry
===================================== ========= ======================== =====

The level is that of the covering entry when there is one, else 0. A LOOKUP
with no sector requested therefore misses unless its set has a locked way.

A FILL of region r by group g with sectors s is applied to the set in the
order below. The first step whose condition holds is taken. Locked ways take
no part in any step, so "valid" and "invalid" mean unlocked ways here.

==== =============================== =============================================== ======
Step Condition                       Outcome                                         Status
==== =============================== =============================================== ======
1    An entry covers r               g joins its holders and s its bitmap            HIT
2    An invalid way exists           The lowest invalid way takes r at level 0       MISS
                                     with holders {g} and bitmap s
3    For some L from 1 to 3, a       At the smallest such L, all those ways and r    HIT
     valid way of level at most L    merge into the lowest of them at level L, and
     has r's tag above the L lowest  the others become invalid
     bits
4    For some L from 1 to 3, two or  At the smallest such L, those ways merge into   MISS
     more valid ways of level at     the lowest of them at level L. When several
     most L agree above the L        groups qualify, the group that holds the
     lowest bits                     lowest way is taken. r takes the lowest freed
                                     way at level 0
5    No merge is possible            The victim is the lowest-numbered way among     MISS
                                     the valid ways of the lowest level. It is
                                     written to the back-invalidation queue, and r
                                     takes its way at level 0
6    Every way of the set is locked  Nothing is written                              LOCKED
==== =============================== =============================================== ======

Holders and bitmaps are ORed in a merge, and the merged tag has its L low
bits cleared. The response carries the holders and level of r's entry after
the update (empty holders and level 0 for step 6).

As an example, take a full set whose ways 0 to 3 hold level-0 entries of
regions 0x00100, 0x00102, 0x00105 and 0x08100, and a FILL of region 0x00103.
Step 3 finds 0x00102 at L = 1, so way 1 becomes a level-1 entry covering
0x00102 and 0x00103, and the FILL answers HIT. A FILL of 0x10102, which maps
to the same set, finds no partner for itself at any level. Regions 0x00100
and 0x00102 agree above their two low bits, so step 4 merges them at L = 2
into way 0, and 0x10102 takes way 1.

Steps 3 and 4 never create overlapping entries. A wider entry that contained
the merged range would contain one of the merged ways, which the
non-overlap rule excludes, and step 3 has failed at all levels before step 4 is
tried, so r never falls inside the range that step 4 creates.

A RELEASE of region r by group g clears g in an exact (level 0) entry of r.
The outcomes are listed below.

======================================== ======== ================== ==========================
Condition                                Status   Holders            Entry after the update
======================================== ======== ================== ==========================
Level-0 entry of r, other groups remain  HIT      Remaining groups   g cleared, bitmap kept
Level-0 entry of r, no group remains     HIT      0                  Invalid (all-zero word)
Merged entry covers r, or no entry       MISS     0                  Unchanged
======================================== ======== ================== ==========================

A RELEASE never changes a victim that is waiting in the back-invalidation
queue.

2.4 Parity
----------

Parity is checked at S3 on each word read from the macros. Forwarded words
(section 2.5) are written with correct parity and are not checked. A way
whose stored word fails parity is locked. It is never taken as free, as a
hit, as a merge partner or as a victim, and it is never written, so the word
keeps failing and the way stays locked without further state. A LOOKUP
of its set answers LOCKED with all groups.

A locked way is not cleared by software, because the holders it recorded
would be lost while the tiles may still hold the data. It stays locked until
the sweep after the next power-up, and a power-down requires the tiles to be
flushed.

Each slice reports at most one parity error a cycle on ``perr_valid``, that
of bank 0 before bank 1 and of the lowest failing way. The top counts one
error for each report, so SNAP_PERRS counts how often a locked way was read,
not how many words failed. The first report after a snapshot is logged with
its slice, bank, set and way.

2.5 Ordering and forwarding window
----------------------------------

Requests from one port to one bank complete in the order they were
accepted. Requests from different ports to one bank are ordered by the
bank's arbiter, and that order is free. Responses on a port can return out
of order across banks. The top's own OFF answers wait in a buffer of their
own beside the slices' response buffers, so after a wake the router passes
none of a port's requests to the slices while that port still has OFF
answers there (section 6.2).

An operation that enters S0 of a bank in cycle k reads the macros at the end
of cycle k+1. A FILL or RELEASE (an update below) writes at the end of cycle
k+5, so the three operations that enter behind it read the set as it was
before. The table below shows how an operation that enters j cycles behind an
update of the same set sees that update.

==== ====================================================================
j    The later operation sees the update
==== ====================================================================
1    FILL and RELEASE take it from the S5 write register into S4. A LOOKUP
     does not see it and is ordered before the update
2    From the S5 write register, forwarded into S3
3    From the retired-write register, forwarded into S3
4    No operation enters. The slot is left empty for the write
5+   From the macros
==== ====================================================================

Forwarding is by way, and the newest write of a way wins. The lookup at
j = 1 is the only case in which an operation is ordered before an update
that entered the bank earlier. A LOOKUP from the port of that update still
has its response queued after the update's, so the responses of one port
and one bank stay in order.

A lookup ordered before a FILL is safe because of two rules outside the
filter. A tile sends its memory read for a region only after the FILL
response, and the home agent completes a write that a LOOKUP has snooped
before it serves later reads of the region. The FILL's response leaves after
its S4 update, so a LOOKUP that the home issues after that response always
sees the fill.

2.6 Where requests meet
-----------------------

The table below lists the places where two requests, or a request and the
filter's own activity, can meet on one address or resource, with the
outcome. Where the outcome depends on an order that the filter does not fix,
the table says so.

==================================== ==================================================
Case                                 Outcome
==================================== ==================================================
Two updates of one set, 1 to 4       Defined by section 2.5. The later update sees the
cycles apart in one bank             earlier one
LOOKUP directly behind an update of  The LOOKUP is ordered before the update
the same set
Requests to one set from different   Applied in the bank arbiter's order, which is free.
ports                                Each response reflects the order actually taken
FILL and RELEASE in both banks of    One of them takes the slice's update token, the
one slice in one cycle               other bank issues a LOOKUP or waits a cycle
LOOKUP of a victim in the queue      The victim's holders are reported until its
                                     acknowledge arrives. The victim is searched from
                                     the cycle after the evicting FILL's S4, and
                                     LOOKUPs before that read the victim in the set, so
                                     there is no gap
FILL of a region whose victim is in  A new entry is made. LOOKUPs report the OR of the
the queue                            entry and the victim until the acknowledge
Same region evicted twice before an  Two queue entries, each visible until its own
acknowledge                          acknowledge
Acknowledge and LOOKUP of that       Free. The LOOKUP may or may not report the
victim in one cycle                  victim's holders
Acknowledge of an entry that is not  Ignored
waiting for one
FILL with the queue fully reserved   The FILL waits in its request queue. LOOKUPs
                                     from other queues of the bank pass
FILL while in HOLD                   The power-down is cancelled (IRQ bit 2) and the
                                     FILL passes after the controller returns to ON
FILL in DRAIN, DOWN or OFF           Held at its port. In OFF it starts a wake, and it
                                     passes once SWEEP ends
LOOKUP or RELEASE in DRAIN or DOWN   Held at its port until OFF answers it
Any request in UP or SWEEP           Held at its port until ON
LOOKUP or RELEASE in OFF             Answered by the top, status OFF, holders 0
Request to an isolated slice         Answered by the top (section 6.2)
FILL, RELEASE or LOOKUP to a set     Section 2.4. A FILL finds room among the unlocked
with a locked way                    ways or answers LOCKED
Request accepted before a reset      No response. Section 5.2
LOOKUP response loaded while the     Either setting within the windows of the interface,
broadcast mode changes (release      section 4.6, and the new setting after them
1.2)
==================================== ==================================================

2.7 Broadcast mode (release 1.2)
--------------------------------

Software can make the filter answer every LOOKUP with every holder group
while it goes on recording FILLs and RELEASEs exactly as before. The mode
serves bring-up and is the field fallback when a filter fault is suspected.
The filter may over-report, so the mode is always safe, and because
recording never stops it can be left at any time without a flush.

CMD 5 (BROADCAST_ON) sets a mode bit in the register block and CMD 6
(BROADCAST_OFF) clears it. A synchroniser carries the bit into clk_sf as the
broadcast flag. While the flag is set, a LOOKUP that a slice answers leaves
with status HIT and holders 0xF, except that LOCKED stays LOCKED with 0xF.
The id, op and level are kept. The top's own answers for slices that are
off or isolated carry status OFF and are unchanged, and so are FILL,
RELEASE, back-invalidation and the counters. The commands, the readback,
the switch point and the effect of each reset are specified in
*ANORTHITE-SF interface*, section 4.6, and the structure in section 12.

3 Units and pipeline
====================

3.1 Units
---------

The units are listed below. The cell estimates are 24,000 per slice at
WAYS = 4 and 16,000 for the top's own logic.

======= =========================== ==================================================
Level   Unit                        Content
======= =========================== ==================================================
top     ingress                     A two-entry skid buffer with registered ready per
                                    fabric port, and the request credits of every
                                    slice, bank and port
top     router                      Broadcasts each port's request along the spine
                                    with a valid per slice, through a spine
                                    register at the centre and a copy in each
                                    slice column
top     response crossbar           A four-entry buffer per slice and port beside
                                    each slice, and per port a round-robin arbiter
                                    over the eight slice buffers and the top's own
                                    answers, with a 40-bit output register
top     back-invalidation merge     A victim register beside each slice's clamp,
                                    round-robin over the eight slice queues onto
                                    ``bi_data``, two beats a victim, and the
                                    acknowledge decoder with a copy per slice
top     power controller            The power sequence (section 6), an outstanding
                                    request count per slice, and the answers for
                                    slices that are off or isolated
top     AHB-Lite registers          Control, status and interrupt in the hclk domain
top     counters                    Event counters and the parity log in the clk_sf
                                    domain, copied to the registers by a snapshot
top     clamps                      One ``sf_clamp`` per slice beside its port edge
slice   request queues              One five-entry queue per port and bank
slice   bank pipeline (x2)          Round-robin select, read of all ways, masked
                                    compare with forwarding, parity check, search of
                                    the back-invalidation queue
slice   update datapath             One per slice, shared by the banks through the
                                    update token. Hit update, install, merge, victim
                                    choice and write-back for FILL and RELEASE
slice   response queues             One queue per port, sent against the top's
                                    credits
slice   back-invalidation queue     16 entries of region, level, holders and bitmap,
                                    each held until its acknowledge
slice   sweep engine                Writes all ways invalid after the slice reset
======= =========================== ==================================================

In release 1.2 the AHB-Lite registers also hold the broadcast mode bit. The
flag's synchroniser stands beside the response crossbar, whose port output
registers each take the flag beside the word and apply it on the way to the
port (section 12.2).

3.2 Bank pipeline
-----------------

Each bank takes one operation a cycle through the stages below.

===== ===================================================================
Stage Work
===== ===================================================================
S0    Round-robin select among the bank's four request queues, update token
      and queue reservation, macro address register
S1    Macro access, all ways of the set read
S2    Read data register
S3    Masked compare, forwarding, parity check, search of the
      back-invalidation queue, LOOKUP response
S4    Update of FILL and RELEASE, with the bypass from S5, victim written to
      the back-invalidation queue, update response
S5    Write register, macro write at the end of the cycle
===== ===================================================================

A LOOKUP leaves the bank with its response at S3 and a FILL or RELEASE at
S4. The response queue of a port takes the responses of each bank in the
order in which their operations entered S0.

3.3 Lookup latency
------------------

Latency is counted in clk_sf cycles from the edge at which a request
transfers to the edge at which its response can transfer. The uncontended
LOOKUP is counted below. The specified limit is 12 cycles.

=========================================== =====
Register                                    Cycle
=========================================== =====
Ingress register                            1
Spine register, at the centre               2
Column register                             3
Slice request queue                         4
S0 macro address register                   5
S1 macro access                             6
S2 read data register                       7
S3 compare register                         8
Slice response queue                        9
Top response buffer, after the clamp        10
Port arbiter and output register            11
=========================================== =====

One cycle remains for a register that placement may need.

3.4 Update token, reservation and write stall
---------------------------------------------

FILL and RELEASE share one update datapath per slice. An update enters S0
only while it holds the slice's token, so at most one update a cycle enters
the slice and no update waits in S3. After each grant the other bank has
priority for the token, so when both banks offer updates they take it in
turn, and the bank without it selects a LOOKUP from another queue instead.

A FILL also needs a free entry of the back-invalidation queue, which is
reserved for it at S0. A FILL that does not evict returns its reservation at
S4. A RELEASE never evicts and takes no reservation. An update without the
token or a reservation waits in its request queue, and the LOOKUPs of the
bank's other queues pass it.

An update's write takes the macros' single port for one cycle. The bank
leaves the S0 slot four cycles after each update empty, so an update costs
its bank exactly one slot, whether it hits, installs, merges or evicts. A
merge writes several ways in that one cycle, because each way is its own
macro.

3.5 Flow control
----------------

The ingress sends a request to a slice only against a credit of its port and
bank. A port whose head request has no credit stops, but the other ports
continue. The round trip of one credit, spent in cycle 0, is shown below.

===== ===================================================================
Cycle Credit and request
===== ===================================================================
0     The router sends the request, and its count falls at the end of the
      cycle
1     Spine register at the centre
2     Column register, at the slice's pins
3     The request is in the slice's queue, and S0 can select and pop it
4     The slice's credit register, through the clamp to the router
5     The count has risen, and the credit can be spent again
===== ===================================================================

A credit is therefore spent again five cycles after it was spent, and each
request queue holds five entries, so one port can stream into one bank at
one request a cycle. With four entries the port would send four requests in
every five cycles. A register added on the credit return would lengthen the
round trip to six cycles and would need a sixth entry.

An operation is selected at S0 only when its port's response queue in the
slice has room for its response, so a response never stalls a bank. Each
response queue sends to the top's buffer of its slice and port against four
credits, and each port's arbiter chooses among the eight slice buffers and
the top's answers. A port that holds ``rsp_ready`` low therefore stops
only its responses, and one bank's response never blocks another port.

3.6 Eviction rate
-----------------

A victim leaves on ``bi_data`` in two beats, so the cluster sends at most
half a victim a cycle. The top takes from one slice at most once in six
cycles (section 3.7), so one slice sends at most a sixth of a victim a
cycle. A queue entry is held from the FILL's S0 until the victim's
acknowledge. When evicting FILLs arrive faster, their entries run out and
the FILLs wait in their request queues, while the LOOKUPs of the bank's
other queues continue. The sustained eviction rate is therefore the lowest
of half a victim a cycle, a sixth of a victim a cycle for each slice that
holds victims (so one or two busy slices send a sixth or a third), and the
rate that the node's acknowledgements allow. Per slice, that rate is 16
divided by the mean number of cycles from a victim's FILL to its
acknowledge. Half a victim a cycle spread evenly over the slices is one
victim every 16 cycles per slice, so it is sustained only while that mean
stays within 256 cycles.

3.7 Victim handshake at the top
-------------------------------

Each slice's ``bi_valid`` and ``bi_data`` are registered beside its clamp
(the merge's input register). The word follows the slice while the
register holds no victim and then stays until the slice drops its valid.
The merge registers these valids once more at the centre and chooses among
them, and it reads the chosen slice's word from the input register. Its
flags are therefore two cycles behind the slice.

A take is a one-cycle pulse from the merge to the slice. The slice drops its
valid in the next cycle and shows its next victim from the cycle after.
After each take the merge holds the slice out of the choice with a count of
three. The cycles after a take in cycle t are shown below.

====== ================= ================= ================= =======
Cycle  Slice bi_valid    Input register    Merge flag        Count
====== ================= ================= ================= =======
t      Taken victim      Taken victim      Taken victim      3
t+1    None              Taken victim      Taken victim      2
t+2    Next victim       None              Taken victim      1
t+3    Next victim       Next victim       None              0
t+4    Next victim       Next victim       Next victim       0
====== ================= ================= ================= =======

The flag shows the taken victim until cycle t+2, so the count must cover
t to t+2, and at t+3 the flag reads the slice's empty cycle. Three is
therefore the smallest count at which no victim is sent twice. The next
victim can be chosen at t+4, its first beat is loaded in t+5 and its take
follows in t+6, so one slice is taken at most once in six cycles. The word
that the merge loads is that of the victim the slice shows in the take
cycle, since the slice holds its word from the first cycle of its valid
until the take and the input register holds it one cycle later. A register
added on the take would delay the slice's empty cycle by one and would need
a count of four.

The special cases are listed below.

==================== ===============================================================
Case                 Outcome
==================== ===============================================================
Clamp closed         The clamp holds valid and word at 0, so the input register
                     shows no victim. The clamps close at DOWN, after every slice
                     has reported ``bi_idle``, and at rst_sf_n, so no victim is
                     shown when a clamp closes
rst_sf_n             The input registers' valids, the merge flags, the counts and
                     the choice are reset. A victim whose first beat was taken is
                     not completed (section 5.2)
slice_rst_n          Asserted only behind closed clamps, so the merge sees nothing
Isolated slice       Its clamps never open, so its input register never shows a
                     victim
==================== ===============================================================

The acknowledge is registered beside the ``bi_`` pins without logic and
decoded into one register per slice beside its port edge, so it reaches the
slice two cycles after the port. A victim therefore stays visible to LOOKUPs
one cycle longer, which only over-reports. A LOOKUP also takes one cycle
more to reach S3, so a LOOKUP accepted after the acknowledge still reads the
queue after the entry is freed. The take is not registered toward the
slice, because its path was not among the misses and each register on it
would add a count and lower one slice's victim rate.

4 Memories and sizing
=====================

4.1 Macros
----------

Each slice holds 2 x WAYS macros ``fakeram_256x64`` of the ASAP7 platform,
one per way and bank. A macro holds 256 words of 64 bits behind one port, is
16.72 x 42.0 um, and has its pins on the west long edge on M4. It is
instantiated only in the wrapper ``sf_sram``, which gives each macro its own
clock gate, enabled in the cycles with an access. Capacity is 512 regions
per way per slice, so 20,480 exact regions in the cluster at WAYS = 5, and
up to eight times that when all entries are merged to level 3.

4.2 WAYS rule
-------------

WAYS is the sizing parameter, 4 as planned, with 3 to 5 accepted. The cells
are counted at WAYS = 4 at the first synthesis of both levels. When the
total of the top and eight slices is more than 2% from 208,000 cells, trial
syntheses at 3 and 5 ways are run as well, and WAYS takes the value whose
total is nearest 208,000. The macro count follows at 2 x WAYS per slice. A
way is worth about 1,000 cells per slice, so a larger miss is corrected in
the planned size, never by padding or by removing function.

The first synthesis counted 20,745 slice cells at 4 ways and 13,448 for the
top, 179,408 in all, which is 13.7% below 208,000. The trial syntheses gave
163,312 cells at 3 ways and 190,848 at 5, so WAYS is 5 and each slice holds
ten macros. The counts are recorded in the runs. One way costs about 1,700
cells per slice, because the merge stage compares every pair of ways.

The sweep length (SETS x WAYS cycles), the top's sweep count and the width of
the way fields in ``perr_info`` and SNAP_PLOG follow WAYS.

4.3 Behavioural model
---------------------

The platform's simulation model ORs write data into the stored word, so the
project keeps a model of the macro for simulation. In that model a
write replaces the word, a read returns the old word, and the output holds
between accesses. The model also flips single stored bits on request from
the testbench for the parity tests. The design never reads and writes one
macro in the same cycle.

4.4 Estimates
-------------

The platform describes the macro only by an abstract (LEF) and a Liberty
view at one typical corner (0.7 V, 25 C), which is used unchanged at every
corner. Figures that rest on the macro's timing or power are therefore
estimates and are marked so where they are reported. This covers the paths to
and from the macro pins, macro power, the IR drop that includes it, and
the layout checks, in which the macro is a black box.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below.

====== ========== ======================= ==========================================
Clock  Frequency  Shift                   Clocks
====== ========== ======================= ==========================================
clk_sf 1.0 GHz    100 MHz                 Slices, router, crossbar, merge, power
                                          controller, counters
hclk   250 MHz    100 MHz                 AHB-Lite registers, power handshake, hclk
                                          ends of the crossings
====== ========== ======================= ==========================================

The two clocks are asynchronous. clk_sf enters at the centre of the south
edge, rises through the channel between slice columns 1 and 2 to the
spine's centre, and is distributed along the spine to the top's registers
and to each slice's clock pin. From the port no slice's clock pin is more
than about 400 um of wire away, against 670 um from the west end of the
spine. Each slice has its own tree, and the top's tree is
balanced to the slices' insertion delay from their timing views. hclk clocks
only the west end of the top. Clock gates (``sf_clock_gate``) cover the
macros, the read data registers, the queue entries and the register banks,
and ``scan_en`` opens all of them.

5.2 Resets
----------

rst_sf_n and hresetn are asserted asynchronously and released through a
two-flop synchroniser each. Scan flops in ASAP7 have no asynchronous reset,
so the other registers take their reset synchronously. Each fabric port's
ready and valid, and bi_valid, come from registers under the synchronised
reset and are also ANDed with the reset port itself, so no port accepts or
offers a transfer from the moment its reset is asserted until two edges
after it is released. ``ahb_hreadyout`` is a register that follows the
synchronised hresetn, so an AHB-Lite transfer that starts in the first cycle
after hresetn is released waits for three hclk cycles and then completes.
hresetn resets the AHB-Lite bus as a whole, so the master drives IDLE while
it is asserted and no transfer starts in its first cycle. The minimum lengths and the effect of each reset
alone are given below.

=========== ========= =============== ===================================================
Reset       Domain    Minimum length  Effect when asserted alone
=========== ========= =============== ===================================================
rst_sf_n    clk_sf    16 clk_sf       Resets every clk_sf register of the top. The power
                      cycles          controller restarts in UP (section 6.3), so a rail
                                      that was on is switched off and on once, the
                                      slices are reset and swept, and the filter starts
                                      empty. Counters and the parity log clear, and
                                      the last snapshot clears while clk_sf sees no
                                      command request (section 5.3). hclk must run
                                      during the reset. The broadcast mode bit is
                                      kept, and the flag follows it again within 3
                                      cycles of the release (release 1.2)
hresetn     hclk      4 hclk cycles   Resets the AHB-Lite registers and the hclk ends of
                                      the crossings. pwr_sf_req and the controller's view
                                      of pwr_sf_ack do not change. Fabric traffic, the
                                      back-invalidation port and the power sequence carry
                                      on. The broadcast mode bit clears and the flag
                                      follows it (release 1.2)
slice_rst_n clk_sf    16 clk_sf       Resets one slice. Driven only by the power
                      cycles          controller, from DOWN until 16 cycles after
                                      pwr_sf_ack rises in UP
=========== ========= =============== ===================================================

The minimum for rst_sf_n and hresetn covers the synchronisers without reset,
which need two edges to carry the other domain's current state, and the
first edge at which the synchronous resets take effect. For rst_sf_n this
includes pwr_sf_ack, which is captured in hclk and then synchronised into
clk_sf, so its 16 clk_sf cycles span four hclk cycles. For hresetn it also
covers a command that the clk_sf side has already taken, whose completion
reaches the hclk side within those four cycles. The minimum for slice_rst_n
is more than the deepest chain that it clears, the six-stage bank pipeline
followed by the five-cycle credit loop (section 3.5).

Release 1.2 keeps both minimum lengths. The flag's synchroniser takes its
clear at the first clk_sf edge of rst_sf_n. hresetn clears the mode bit at
its first hclk edge, at most 4 ns after it is asserted, and the flag
follows within the crossing's 1.0 ns and 3 clk_sf cycles, so it is clear
at most 8 ns into a reset whose minimum is 16 ns.

rst_sf_n empties the filter, so the node asserts it only while the tiles
hold no streamed data. A request accepted before rst_sf_n is asserted gets
no response, a victim whose first beat was taken is not completed, and
acknowledgements are ignored during the reset. After the release, requests
wait at their ports until the controller reaches ON, which sets IRQ bit 1 as
after any wake. During hresetn the AHB-Lite slave ignores transfers, so
writes have no effect and reads return zero.

At power-on, hclk must run with ``pwr_sf_ack`` driven low for two hclk
cycles before rst_sf_n is released, because the controller takes its first
rail request from the acknowledge that it sees (section 6.3). The rail is
off at power-on, since it is switched on only after a rise of
``pwr_sf_req``.

A command or snapshot whose transfer between the clocks is cut by either
reset is carried out once or not at all, and an event that occurs while
hresetn is asserted, or that has not yet reached IRQ_STATUS when it is
asserted, is not reported. No reset makes the registers report an
event that did not occur.

5.3 Clock domain crossings
--------------------------

Every crossing between clk_sf and hclk is listed below. Each is bounded by a
maximum delay of 1.0 ns.

================================ =============== =====================================
Signal                           Direction       Scheme
================================ =============== =====================================
CMD command and its handshake    hclk to clk_sf  Held data with a synchronised request
                                                 and acknowledge
SNAP registers                   clk_sf to hclk  Held data, copied as the command's
                                                 acknowledge arrives
STATUS levels                    clk_sf to hclk  Two-flop synchronisers
IRQ events                       clk_sf to hclk  Held event bits with a synchronised
                                                 request and acknowledge
Rail request level               clk_sf to hclk  Two-flop synchroniser without reset,
                                                 driving pwr_sf_req
pwr_sf_ack                       hclk to clk_sf  Captured in hclk without reset, then
                                                 a two-flop synchroniser
Broadcast mode bit (release 1.2) hclk to clk_sf  Two-flop synchroniser beside the
                                                 response crossbar, cleared by
                                                 rst_sf_n
================================ =============== =====================================

clk_sf changes the SNAP data only in the cycle after it acknowledges a
SNAPSHOT, and clears it after rst_sf_n only while it sees no command
request. hclk copies it as the synchronised acknowledge arrives and drops
the request at the same edge, so the data is stable from an hclk cycle
before the copy until two clk_sf cycles after it.

The broadcast crossing is the only one that release 1.2 adds. Its wire from
the register block to the synchroniser is the long one (section 12.2), and
the mode constraints' bound between the two clocks covers it.

5.4 Modes
---------

The three modes are timed as below.

====== ======================== ===================================================
Mode   Clocks                   Case analysis
====== ======================== ===================================================
func   clk_sf 1.0 ns, hclk      test_mode = 0, scan_en = 0. The clamp enable is not
       4.0 ns                   held, so the clamp release paths are timed
sf_off as func                  Top: clamp enable = 1, so no slice output is timed.
                                Slice: request valids held at 0 by the top, so the
                                sweep and reset paths are timed
shift  both 10 ns               test_mode = 1, scan_en = 1
====== ======================== ===================================================

6 Power intent
==============

6.1 Domains and clamps
----------------------

The two domains are listed below. There is no power switch on the die.

=========== ======== ================================ ======================
Domain      Supply   Contents                         States
=========== ======== ================================ ======================
Top         VDD      sf_top without the slices, with  Always on
                     the clamps
Slices      VDD_SF   u_slice_0 to u_slice_7           On, off (regulator)
=========== ======== ================================ ======================

VSS is common. Each slice output passes an ordinary gate in the top, beside
the slice's port edge, which holds it at its idle value while the clamp
enable is high. Outputs whose idle value is 0 pass an AND gate and
``bi_idle``, whose idle value is 1, passes an OR gate. The idle values are
those of *ANORTHITE-SF interface*, section 8. While a slice is off the top
also holds its ``slice_rst_n`` and request valids at 0. The UPF describes
the two domains and these clamps as they stand in the netlist.

The slice has power intent of its own, one domain (PD_SLICE) on its VDD and
VSS pins, which the top's UPF loads into each slice instance and ties to
VDD_SF and VSS. The clamp enable of each slice is the QN output of its enable
register in the power controller (``u_power_ctrl.clamp[N]``), which is low
while the clamp is closed. test_mode also opens the clamps, and it is used
only with both rails on. The top's UPF names the regulator's handshake as
well: VDD_SF counts as on only while ``pwr_sf_req`` and ``pwr_sf_ack`` are
both high, and in every other phase the slices' state is taken as lost.

6.2 Power sequence
------------------

Power-down takes two commands, because the filter cannot see whether the
tiles are flushed. HOLD holds new FILLs. Software then confirms that the
tiles are flushed and sends SLEEP, which drains the slices and switches them
off. A FILL that arrives in HOLD shows that a tile is still active, so it
cancels the power-down. The transitions of the controller are listed below.

======= ================================== ======= ===============================================
From    Event                              To      Action
======= ================================== ======= ===============================================
Any     rst_sf_n                           UP      Clamps close, slice_rst_n is asserted, the
                                                   rail request is set as section 6.3 gives
ON      CMD HOLD                           HOLD    New FILLs are held at their ports
HOLD    A FILL arrives                     ON      IRQ bit 2, the FILL passes
HOLD    CMD SLEEP                          DRAIN   Nothing more is sent to the slices
DRAIN   Every outstanding count has been   DOWN    Clamps close, slice_rst_n is asserted, the
        zero for 8 cycles and every slice          rail request falls
        reports bi_idle
DOWN    pwr_sf_ack low                     OFF     IRQ bit 0. The top answers LOOKUP and
                                                   RELEASE
OFF     CMD WAKE, or a FILL at a port      UP      The rail request rises
UP      pwr_sf_ack low, request low        UP      The rail request rises
UP      pwr_sf_ack high, then 16 cycles    SWEEP   slice_rst_n is released
SWEEP   1,296 cycles                       ON      Clamps open, sweep_done is checked, IRQ bit
                                                   1, held requests pass
======= ================================== ======= ===============================================

A command that does not apply in the current state is ignored. SNAPSHOT
applies in all states and does not change the power state.

While the slices are off the top's OFF answers wait in its own response
buffer of each port. A flag per port is set by each OFF answer and cleared
once that buffer is empty, and while it is set the router passes none of
the port's requests to the slices. After a wake a port that holds
``fabN_rsp_ready`` low therefore keeps its later requests at the port until
it has taken its OFF answers, which keeps the order of section 2.5.

The outstanding count of a slice rises when the router sends it a request
and falls when the response leaves the top's response buffer of its slice
and port for the port's output register, so a port that holds
``fabN_rsp_ready`` low with answers queued keeps the controller in DRAIN
until it takes them. The eight settling cycles cover
the path of ``bi_idle`` through the slice's output register, the clamp and
the top's input register, so the flag is trusted only after the last
response has arrived. ``bi_idle`` covers reserved entries, victims not yet
sent and victims waiting for their acknowledge, so the drain waits until
every victim has been acknowledged. The top keeps sending victims and
passing acknowledgements while it drains.

A slice whose ``sweep_done`` is low when SWEEP ends is isolated. Its clamps
stay closed, its bit is set in the isolated mask and IRQ bit 4 is set. The
top answers its requests itself: a LOOKUP with holders 0xF and status OFF,
a FILL or RELEASE with holders 0 and status OFF. A slice stays isolated
until rst_sf_n, also through later power cycles.

6.3 Regulator handshake
-----------------------

The controller keeps its rail request as a level in clk_sf, which a
synchroniser without reset carries to ``pwr_sf_req``. ``pwr_sf_ack`` is
captured in hclk by flops without reset and synchronised into clk_sf. The
handshake has four phases. The request changes only while the acknowledge
equals it, so power-up can start only after the rail is confirmed off.

During rst_sf_n the request level rises whenever the acknowledge that the
controller sees is low, and falls only while the level has not yet been
low in that reset. A flop cleared outside the reset records that the level
has been low. The level changes only where it equalled the acknowledge, so
the reset keeps the four-phase rule in all states, and it changes at most
once each way however long the reset lasts. A reset during DOWN leaves the
request low until ``pwr_sf_ack`` has fallen, so the rail is never restarted
before the regulator has finished switching it off. A reset during UP
leaves the request high. With the rail on and stable, rst_sf_n switches
VDD_SF off and on once, and with the rail off it switches it on at most
once. The rise needs no record, so at power-on the request is known once
the acknowledge is. hresetn never changes the request. Under test_mode
``pwr_sf_req`` is held high.

6.4 Sweep
---------

The sweep engine starts when slice_rst_n is released and writes the all-zero
word into one way of each bank a cycle. It takes SETS x WAYS cycles (1,280
at WAYS = 5) and then raises ``sweep_done``. The clamps stay closed during
the sweep, so the top counts a fixed 1,296 cycles, 16 more than the sweep,
before it opens them and checks the flags. One macro per bank is written
each cycle, a duty of 25%, so the sweep draws less macro power than the
workload (section 8.3). All LOOKUPs after the sweep miss.

6.5 Test mode
-------------

test_mode holds the clamps open and ``pwr_sf_req`` high, and it bypasses
the reset synchronisers so that the scan chains control the resets. The ten
scan chains are those of *ANORTHITE-SF interface*, section 7. No chain mixes
the two domains or the two clocks.

7 Floorplan
===========

The sizes below are derived from the first synthesis at WAYS = 5 and were
kept through the first placement of both levels.

7.1 Slice
---------

The slice outline is derived from the cell area after routing. It was
planned with the growth of run sl-ho2, 1.27 times the synthesized area, and
the layout of run sl-ol1 reached 1.28. The growth of sl-ol1 by class is
given below as a share of the synthesized area.

=============================================== ========== ==========
Class                                           Area       Share
=============================================== ========== ==========
Scan flops in place of plain flops              547 um2    14.4%
Repair buffers and resizing                     200 um2    5.2%
Clock tree                                      135 um2    3.5%
Hold buffers                                    137 um2    3.6%
Taps and tie cells                              47 um2     1.2%
Total growth                                    1,066 um2  28.0%
=============================================== ========== ==========

The outline is then derived below. The macros count in the utilization.
The die goal of 21,550 um2 at 1.5:1 holds a core of at most about
20,900 um2, and 56% of the routed area would need 21,170 um2, so the
outline is planned at 57%, within the two points allowed.

====================================== ================= =========
Item                                   Value             State
====================================== ================= =========
Synthesized cell area                  3,813 um2         measured
Cells after routing, 1.27 times        4,842 um2         planned
Macros, 10 x 16.72 x 42.0 um           7,022 um2
Core at 57% utilization                20,814 um2
Core, 438 rows at 1.49:1               176.040 x 118.260 um
Margin on each side                    1.08 um
Outline                                178.200 x 120.420 um
Die area, goal at most 21,550 um2      21,459 um2
Cells after routing                    4,865 um2         sl-so2
Utilization after routing              57.1%             sl-so2
====================================== ================= =========

The outline follows the synthesized area, so it can move by one site when
the RTL or the budgets change. The figures measured above are those of the
slice of run sl-so2, synthesized with five-entry request queues against the
budgets of section 9.

The long south edge carries the ports and faces the spine. Each bank's five
macros stand in three columns (two, two and one) at its end of the slice,
against the north edge, away from the ports. The pin edges of all macros
face the centre, so bank 0's macros are placed in MY and bank 1's in R0, with
a routing channel beside every pin edge. The single macro of each bank stands
next to the centre, so cells fill the space below it. The read data
registers sit at the pin edges, and the compares and the update datapath
fill the centre between the banks. The request, response and
back-invalidation queues run along the port edge below the macros. Signals
use M1 to M6.

7.2 Top
-------

The slices stand in two rows of four. The north row is placed in R0 with its
ports facing south, and the south row in MX with its ports facing north.
Columns are separated by channels that hold no logic. The die is derived
below.

====================================== ================= =========
Item                                   Value             State
====================================== ================= =========
Channels, 18.5 to 19.5 sites           7.99 to 8.42 um
Width, 4 outlines, 3 channels, edges   741.7 um
Nets crossing west of the centre       1,077
Spine at 70% of the M4 and M6 tracks   42.7 um
Height, 2 outlines, spine, edges       287.8 um
Die                                    741.7 x 287.8 um
====================================== ================= =========

The spine's height is set by its routing, not by its cells. The 1,077 nets
of the four western slices cross the spine west of its centre (request
broadcast counted once, at column 0's copy, credits, responses, victims and the western fabric
ports). M4 and M6 give 36.5 tracks per um of spine height, and the spine is
sized so that these nets take 70% of them. The router and crossbar sit at the spine's centre,
each clamp, response buffer and slice interface register beside its slice,
and the AHB-Lite block and power controller at the west end.

The request broadcast and the victims cross the spine in two cycles. The
die's west edge margin is 2.16 um and the channels average 8.14 um, so the
columns stand 186.2 to 186.6 um apart and the die's centre is at x = 370.87 um. The
positions below follow from these figures and set where the registers of
the two cycles stand.

====== ======== ================== ================== ====================
Column Slices   Column centre (x)  Centre to column   Column to farthest
                                   centre             slice pin
====== ======== ================== ================== ====================
0      0 and 4  91.26 um           279.6 um           89.1 + 21.3 um
1      1 and 5  277.45 um          93.4 um            89.1 + 21.3 um
2      2 and 6  464.08 um          93.2 um            89.1 + 21.3 um
3      3 and 7  650.27 um          279.4 um           89.1 + 21.3 um
====== ======== ================== ================== ====================

The spine registers (``u_router.g_port[*].spine_word``) stay at the centre.
Each column's copy (``u_router.g_column[c].*``, with its valids and clock
gates) stands on the spine's centre line at the middle of its column, and
the floorplan keeps it in a box 60 um wide about the column centre of the
table, between the two interface bands. The
cycle that ends at a slice pin leaves the slice its own half of the input
budget, so it is kept to half a slice's width and half the spine's height,
89.1 + 21.3 = 110.4 um. The cycle from the centre, at most 279.6 um, ends at
a register and has the whole period. The single crossing that it replaces
ran from the centre to the far corner of an outer slice, 368.7 + 21.3 um,
and ended inside the slice, so the longest crossing that ends at a slice pin
is 279.6 um shorter.

Each slice's victim registers (``u_bi_merge.g_input[s].*``) and its
acknowledge registers (``u_bi_merge.ack_valid[s]`` and
``u_bi_merge.ack_entry[s]``) stand in its band of the spine beside its
clamps. The victim's cycle from the slice then ends beside the slice, and
the cycle to the merge at the centre starts at a register with the whole
period, instead of at the slice's output with the top's half of the output
budget. The acknowledge is registered beside the ``bi_`` pins, north of the
centre, and its copies take the crossing to the slices with the whole
period.

A net whose pins span more than 120 um, about a slice's depth, is a long
net: it runs along the spine or over a slice row. After the first timed
placement each long net is held to M4 to M7, so that its horizontal runs
take M4 and M6 (20 and 12 ohm/um, against 46 on M2), and repeaters go in at
most 150 um apart, the spacing at which the repeater's delay and the wire's
balance on these layers. Setup repair at every stage leaves out BUFx2,
BUFx3 and INVx1 to INVx3, which leave slews of 80 to 100 ps on such wires.
Estimates are taken layer by layer from the extraction rules, not from one
mean wire, because the mean read the spine's paths about 100 ps better at
placement than their global routes.

The pins are placed from the top's pin order file, which gives the edge, the
layer and the order of every port, grouped by interface. Each group fills
its span evenly on the tracks of its layer, and pins on M7 keep off the
tracks under the M7 power straps. The groups are listed below, with spans
measured from the west side of a slice column, from the die's centre line or
from the spine's centre line.

=============== ============ ======================= ==========================
Group           Edge, layer  Span                    Order
=============== ============ ======================= ==========================
fab0\_, fab1\_  North, M7    Column 0 or 1, 40 um    Request data, response
                             to 170 (fab1 to 158)    data, then flow control,
                                                     ready last, towards the
                                                     centre
fab2\_, fab3\_  North, M7    Column 2 or 3, 40 um    Flow control first, then
                             to 170                  response and request data
bi\_            North, M7    Centre, -15 to 13 um    bi_ack_id, bi_ack_valid,
                                                     bi_data, bi_ready,
                                                     bi_valid
rst_sf_n        North, M7    Centre, 15 um
scan_in[n],     North, M7    Column n, over the      scan_in, then scan_out
scan_out[n],                 slice's own scan pins
n = 0 to 3                   (column 2 from 20 um)
scan_in[n],     South, M7    Column n - 4, over the  scan_in, then scan_out
scan_out[n],                 slice's own scan pins
n = 4 to 7
ahb\_           West, M4     Spine, -19 to -5 um     Read data and responses,
                                                     then address phase and
                                                     write data
clk_sf          South, M7    Centre, 0 um
hclk            West, M4     Spine, 3 um
pwr\_           West, M4     Spine, 6 to 7 um        pwr_sf_req, pwr_sf_ack
hresetn,        West, M4     Spine, 9 to 12 um
test_mode,
scan_en
scan_in[8:9],   West, M4     Spine, 14 to 19 um      In and out of chain 8,
scan_out[8:9]                                        then of chain 9
=============== ============ ======================= ==========================

rst_sf_n enters beside bi_valid, and each fabric port's ready and valid
stand at the end of its group nearest the centre, because rst_sf_n gates
these outputs and its paths to them keep the 1.0 ns bound of an
asynchronous input. Each slice's scan ports stand on the die edge next to
that slice, so that a chain's wires stay within its column. The floorplan
check holds every placed pin to the pin order file.

Top signals use M1 to M7.

7.3 Top clock tree and hold repair
----------------------------------

The top's clk_sf tree serves the eight slice clock pins and about 7,050
top registers, most of them behind clock gates. A top register must see
the edge as late as the registers inside a slice, so the tree reaches the
slice pins first and the top's registers one slice insertion delay later.
The slice's view gives that delay as 288 to 305 ps at the slow corner.
The tree's own length therefore sets the top's arrival, and it is kept
short by the choices below.

=============================== ===============================================
Item                            Choice and reason
=============================== ===============================================
Port                            Centre of the south edge. The farthest slice pin
                                is 400 um of wire from it, against 670 um from
                                the west end of the spine
Buffers                         BUFx4, BUFx8 and BUFx12f in LVT. At the slow
                                corner their delay is 0.79 times that of the RVT
                                cells over the Liberty tables
Estimates                       M5's resistance, on which the tree is routed
Gated sub-trees                 The root buffer of each gated sub-tree stands
                                beside its clock gate
Scan chains                     Stitched again in the order of the tree once it
                                is built, with synchroniser pairs kept together
Hold repair                     HB1xp67 to HB4xp67 delay cells allowed, for hold
                                repair alone, with a margin of 7 ps over the
                                8 ps uncertainty. At the clock tree and the
                                global route, ends that already meet the
                                margin get no cells
Port paths                      Repaired last, in shift mode, timed at the fast
                                corner alone, by delay cells in front of each
                                endpoint under a margin of 31 ps
=============================== ===============================================

The hold margin is the largest gap measured between the flow's extraction
and sign-off's parasitics at the fast corner: over 6,847 endpoints within
40 ps of hold slack on the release 1.0 layout, the flow read at most 6.7 ps
more (median 0.6 ps), and on the release 1.1 layout of run tp-rt7 at most
5.8 ps. Sign-off's hold slack can thus lie up to 7 ps below the
flow's margin, and never below the uncertainty. The release 1.0 layout had
used 10 ps, which no measurement derived. The repair by default also padded
ends just above the margin. On the release 1.3 top's placement that gave
2,861 hold cells after the global route, 2,106 of them for 87 ends under
the margin, so the repair at the clock tree and the global route keeps
nothing in hand at ends that meet it. The ECO's functional pass still
pads them (986 cells on the release 1.3 layout): without that, the port
paths lacked the slack that the port margin below has to cover, and the
shift pass needed 339 delay cells, whose routing did not close.

The port budgets count from the register whose clock arrival lies nearest
to clk_sf's mean. With both corners loaded, as the flow's stages run, that
register is the one nearest at both corners, and on the release 1.1 layout
its fast-corner arrival lay 23.6 ps after the fast corner's own choice, so
the flow read every port path that much better than sign-off does. The
last repair of the port paths therefore loads the fast corner alone. Even
so, the flow's extraction and sign-off's parasitics can place the mean
apart: on the release 1.3 layout the flow's mean lay 18.8 ps after
sign-off's at the fast corner, and it read the port paths 20 to 23 ps
better (5.0 ps on the release 1.1 layout). The port margin is therefore
the hold margin plus 24 ps. Each endpoint under the margin gets its own delay cells,
so that no other path is slowed: the flow's own hold repair, timed at the
fast corner alone, buffered 223 paths where 5 were short (run tp-rt9).

A scan link between two flops of one leaf net sees only the skew inside the
leaf, while a snake order over the placement joins flops whose clock paths
part near the root. In release 1.0, with the snake order, 4,109 of the
top's 7,357 hold cells sat on scan inputs.

8 Power grid and IR drop
========================

8.1 Grid
--------

In the slice, M1 and M2 carry the rails and M5 and M6 the straps, and the
grid's pins are on M6. At the top, bumps stand on a 50 um grid, placed so
that one row lies on the spine's centre line. VDD_SF and VSS bumps alternate
over the slices, and VDD and VSS bumps over the spine. M9 (vertical) and M8
(horizontal) straps interleave VDD_SF and VSS over the slice rows and VDD
and VSS over the spine, so no metal over a slice is spent on VDD. The VDD_SF
straps drop through V7, M7 and V6 to the slice's M6 pins, so those via
stacks pass through the top's M7 routing, and their pitch must leave the
fabric wires their tracks. The strap widths are sized from an IR run on the
first floorplan. Sign-off feeds each rail at points spread over each bump's
footprint on M9.

8.2 IR budget
-------------

The static drop may reach 3% of the supply on each rail at 1.25 times the
power of the merge-heavy workload (four operations a cycle). The drops of
the two levels add, so the limit is shared between them. Static drop is
linear in the load current, so each share is divided by 1.25 to give the
limit at the workload's power, at which sign-off runs.

=================================== ============= =============
Level                               At 1.25x      At 1x
=================================== ============= =============
Top (bumps to slice pins)           2.5%          2.0%
Slice (pins to cells)               0.5%          0.4%
=================================== ============= =============

The slice of run sl-so2 drops 0.165% on VDD_SF and 0.179% on VSS at the
workload's power, within its 0.4%. The top of run tp-so3 drops 1.02% on
VDD, 1.49% on VDD_SF and 1.17% on VSS, within its 2.0%, so the sums at 1.25
times the workload are 1.28%, 2.07% and 1.68% against 3%. The drops per rail are given in *ANORTHITE-SF integration
notes*, section 3.2.

8.3 Macro power
---------------

A macro is counted as 4 mW when accessed every cycle and 0.3 mW when idle,
so 0.3 + 3.7d mW at an access duty d. The Liberty view counts 128.9 uW of
leakage and 1.345 pJ on each edge of the clock pin, 2.69 pJ a clock cycle.
Because the wrapper gates each macro's clock, the clock runs only in access
cycles, and the view counts 0.129 + 2.69d mW at 1 GHz. Sign-off's macro
power is the view's figure plus the project's adder, which is the difference
of the two:

    (0.3 + 3.7d) - (0.129 + 2.69d) = 0.171 + 1.01d mW per macro

Without the clock gate the view would count 2.82 mW at any duty, more than
the rule allows at the workload's duty. The workload's duty comes from the
merge-heavy phase of the testbench. Its 16 banks share four operations a
cycle, so every way is read with d = 0.25, and the writes of the updates add
a few hundredths, so d is about 0.3. The values at d = 0.30 are shown
below.

=============================== =================== ===========
Figure                          Per macro           80 macros
=============================== =================== ===========
Rule, 0.3 + 3.7d                1.41 mW             112.8 mW
Liberty view, 0.129 + 2.69d     0.936 mW            74.9 mW
Adder, 0.171 + 1.01d            0.474 mW            37.9 mW
=============================== =================== ===========

The adder is written into the slice's sign-off configuration from the duty
of the slice's own sign-off run: the toggle rate of each macro's gated clock
pin over that of clk_sf, in the activity that its power check counted over
the merge-heavy window. At the current sources d = 0.291 and the adder is
0.465 mW (run ck-1). Sign-off run sl-so2 counted over the same window, 4,640
to 6,140 ns, and so used the adder of its own activity (section 10.3). The
view also counts a small energy for each toggle of
an input pin, below 0.1 pJ an access, which the rule leaves out. All macro power figures are estimates
(section 4.4).

9 Timing budgets
================

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) and the fast
corner (FF, 0.77 V, 0 C), with 5% on-chip variation and extracted
parasitics. The clocks' uncertainties are given below.

====== ===== =========== ==================== ===================
Clock  Mode  Period      Setup uncertainty    Hold uncertainty
====== ===== =========== ==================== ===================
clk_sf func  1.0 ns      30 ps (3%)           8 ps
hclk   func  4.0 ns      120 ps (3%)          8 ps
both   shift 10 ns       300 ps (3%)          8 ps
====== ===== =========== ==================== ===================

sf_off uses the func clocks. The top's port budgets are given below, each
with a minimum of 0 ns.

=============================== ====== ============ =============
Ports                           Clock  Input delay  Output delay
=============================== ====== ============ =============
fab0\_ to fab3\_                clk_sf 400 ps       400 ps
bi\_                            clk_sf 450 ps       450 ps
ahb\_, pwr\_                    hclk   1.8 ns       1.8 ns
scan_in, scan_out (shift)       both   3.0 ns       3.0 ns
=============================== ====== ============ =============

The fabric budget is large because the mesh stop sits across the channel.
Each crossing between the clocks has a maximum delay of 1.0 ns, and no
timing exception is taken without a written reason.

The constraints of every mode limit the slew on the clock paths of both
levels to 90 ps (``set_max_transition -clock_path``), at every pin of the
trees. Sign-off holds the register clock pins to 60 ps at the typical
corner. Over their Liberty tables the kit's clock buffers (BUFx4, BUFx8 and
BUFx12f) give 1.43 to 1.60 times their typical output slew at the slow
corner, so 60 ps at typical corresponds to 90 ps at the slow corner, and the
one limit is held at every corner. The Liberty limits, 320 ps for the cells
and 227 ps for the macro, lie far above it. The worst slews that the
project's check measured on the release layouts (run ck-2, on sl-so2 and
tp-so2) are listed below for func and shift, which give the same figures.

========= ====== ======= ======= ====== ==================================
Level     Slow   Typical Fast    Pins   Worst pin, slow corner
========= ====== ======= ======= ====== ==================================
sf_slice  63.3   43.6    34.4    9,873  clkbuf_leaf_0__08213_/A
sf_top    80.3   73.4    70.4    9,986  clkbuf_leaf_2__08909_/A
========= ====== ======= ======= ====== ==================================

The figures are in ps. The worst pins are inputs of leaf buffers. sf_off
reads up to 10 ps less (53.4 ps in the slice and 79.5 ps in the top at the
slow corner). At the register clock pins, which sign-off's rule counts, the
worst slews at the typical corner are 32.4 ps in the slice (sl-so2) and
33.9 ps in the top (tp-so2).

The slice's port budgets count from the mean register arrival inside the
slice. They are derived from the routed top by the script
``flow/sf_slice/derive_budgets.tcl``, which writes
``constraints/sf_slice/budgets.sdc``. In the top, with its slice views and
its written constraints, the mean register arrival of each slice instance
is the clock arrival at its ``clk_sf`` pin plus the midpoint of the view's
earliest and latest clock tree delay. An input's late budget is the latest
data arrival at the slice pin less that mean, and an output's is the mean
plus the period less the latest time at which the top requires the data at
the pin. The worst of the eight slices is taken for each pin group, 50 ps
(5% of the period) is added for changes of the top's routing and repair
between runs and for the views against flat timing, and the sum is rounded
up to 10 ps. The budgets from the top of run tp-bt2 at the slow corner,
which carries the column stage of section 3 and the slice outline of
section 7.1, are given below.

=========== ============================== ====== =========== ========= ============
Group       Ports                          Dir    Worst (ps)  Budget    tp-rt3 budget
=========== ============================== ====== =========== ========= ============
request     req_valid, req_data            in     359.8       410 ps    860 ps
credit      rsp_credit                     in     327.1       380 ps    490 ps
credit      req_credit                     out    585.5       640 ps    790 ps
response    rsp_valid, rsp_data            out    675.7       730 ps    740 ps
victim      bi_take, bi_ack_valid,         in     305.7       360 ps    690 ps
            bi_ack_entry
victim      bi_valid, bi_data              out    329.2       380 ps    870 ps
power       slice_rst_n                    in     577.6       630 ps    760 ps
power       bi_idle, sweep_done            out    492.5       550 ps    590 ps
status      ev_merge, perr_valid,          out    447.7       500 ps    750 ps
            perr_info
scan        scan_en, scan_in, scan_out     both   \-          500, 300  500, 300
=========== ============================== ====== =========== ========= ============

The last column gives the budgets from the top of run tp-rt3, before the
column stage, at which the two levels did not fit in one cycle: that top
spent up to 816 ps of the cycle on a slice's pin paths, because its request
broadcast and victim merge crossed the spine in one cycle. With the column
and victim registers beside the slices, the request and victim groups need
less than half of their former budgets, and the slice of run sl-so2 meets
every budget at sign-off. The response group keeps most of its budget,
because each response buffer stands between its slice and its port's
arbiter. The scan ports have no functional path and keep the first budgets
in the functional modes. Early budgets stay at 0 ps.

10 Verification
===============

10.1 Reference model
--------------------

A SystemVerilog reference model comes before the RTL. It models the sets of
every bank, the back-invalidation queues with their acknowledges, the power
controller and the counters at the level of transactions. The testbench
drives ``sf_top`` and acts as the fabric, the node's back-invalidation agent,
the regulator and the AHB-Lite master. Its tiles are flushed before every
SLEEP and each rst_sf_n, so they hold nothing while the slices are off. Its
checks are listed below.

=================================== ==================================================
Check                               Rule
=================================== ==================================================
No miss                             A group holds the sectors of every FILL of the
                                    region by that group that has answered since
                                    the group's last RELEASE of it and since the
                                    last acknowledged victim that carried the group
                                    for it. A LOOKUP reports every group that holds
                                    a requested sector when the LOOKUP is accepted
Exact outcome                       Where the updates of a set come from one port,
                                    each response equals the model's
Ordering                            Responses of one port and one bank in order. A
                                    LOOKUP at j = 1 behind an update reflects the
                                    state before it
One response                        Every accepted request gets exactly one
                                    response, with its id, on its own port
Victims                             Each victim on ``bi_data`` matches the
                                    model's eviction, with correct beats and id
Counters                            The SNAP registers equal the model after a
                                    snapshot
Power                               The power states, IRQ bits and
                                    ``pwr_sf_req`` follow section 6
=================================== ==================================================

10.2 Testbench runs
-------------------

The testbench is written from this specification and the interface by an
engineer other than the RTL's author. Its runs are selected by
``+test=NAME`` and are listed below.

========== ========================================================================
Run        Content
========== ========================================================================
workload   All four ports offer a LOOKUP every cycle, uniform random regions, over a
           steady window of at least 2,000 cycles. Prints ``FIGURE
           lookups_per_cycle`` (at least 3.96) and ``FIGURE
           lookup_latency_cycles`` (the longest uncontended LOOKUP, at most 12).
           A merge-heavy phase of four operations a cycle gives the activity for
           power
ordering   Same-set FILL, RELEASE and LOOKUP at spacings of 1 to 5 cycles, from
           one port and from several. Updates in both banks of one slice at once,
           with an assertion that no update costs its bank more than one slot.
           FILLs that reach both banks of a slice in one cycle, after the slice
           reset and after one or two lone updates of either bank, with the
           order of the update token checked to the cycle
victims    ``bi_ready`` held low with victims queued, then LOOKUPs of the victims'
           regions, also after another group refills one, and of regions that
           share only a victim's low tag bits. Acknowledges delayed, with
           LOOKUPs between the second beat and the acknowledge. Two-entry
           merges looked up by one member's sectors, and the victim choice
           with every way at one level. Acknowledges in consecutive cycles to
           three entries of one slice and to three slices, with each victim
           looked up in every cycle that its bank allows. A LOOKUP answered
           before the acknowledge reports the victim, and one accepted after
           it does not
evict      Eviction-heavy FILLs with ``bi_ready`` low and slow acknowledges.
           LOOKUPs from other ports keep completing, the eviction rate stays
           within half a victim a cycle and no slice exceeds a sixth. One
           slice and then two evict alone with quick acknowledges, and each
           must reach 95% of a sixth of a victim a cycle. Prints ``FIGURE
           take_spacing_cycles``, the fewest cycles between the first beats
           of two victims of one slice on ``bi_data``, which every run holds
           to at least six
stream     Each port streams a 32 KB block into its own bank at one request a
           cycle. One port holds ``rsp_ready`` low while the others continue,
           and then takes the answers of four slices in round-robin order
parity     Bit flips through the macro model, then LOOKUPs, FILLs and RELEASEs to
           the set, a set with all ways locked, the log's slice, bank, set and
           way for errors in four places, the counter, and the lock after a
           power cycle
power      HOLD, cancel by a FILL, SLEEP in mid-traffic with every request answered
           once, FILLs during DRAIN and DOWN, LOOKUPs while off, a regulator whose
           acknowledge falls slowly, the sweep, and LOOKUPs after the sweep
           missing. A wake with a LOOKUP offered in every cycle from WAKE to ON,
           so one waits when slice_rst_n ends
reset_sf   rst_sf_n alone in mid-traffic at several phases and in every power
           state, and an access in the first cycle after it ends. After a reset
           in SWEEP, LOOKUPs of the low sets of two slices miss. rst_sf_n in
           each cycle from the rise of ``pwr_sf_ack`` in UP to SWEEP, and in
           each cycle of the wake-done event's transfer to hclk
reset_h    hresetn alone with the slices on and off, in each cycle of a command
           and a snapshot crossing, in each cycle of the cancel event's transfer
           to hclk, and in the cycles around ``pwr_sf_ack`` falling in DOWN and
           rising in UP, with an access in the first cycle after it ends.
           ``pwr_sf_req`` does not change, ``ahb_hreadyout`` follows the reset,
           the registers read their reset values (CMD and unused offsets read
           zero), and no event is reported that did not occur
reset_min  Each reset at its minimum length (16 clk_sf and 4 hclk cycles), alone
           in mid-traffic and together, from a random start state, and rst_sf_n
           in each cycle of a snapshot crossing. test_mode raised while both
           resets are held keeps ``pwr_sf_req`` high
random     Constrained random operations, ports, commands and resets with every
           check of section 10.1
isolation  A slice whose sweep fails, with its outputs then driven active behind
           the clamps (below). Runs among the project's checks
========== ========================================================================

On the RTL of commit 292f710 and the testbench of d36499b, the release
sign-off runs passed all twelve runs on the RTL and on the synthesized and
final netlists of both levels. The top's run (tp-so2) covered 100% of its
lines (962) and branches (323), with one point left out in
``sf_power_ctrl`` (the recovery from the undefined state code 7), and the
slice's run (sl-so2) 100% of its lines (477) and branches (173). The
workload run measured 4.0 lookups a cycle and a longest uncontended lookup
of 11 cycles. The evict run measured 0.500 victims a cycle for the cluster,
0.167 for one slice evicting alone and for each of two, and a smallest
spacing of 6 cycles. The runs caught 28 of 30 mutants at the top and 29 of
30 in the slice, and 20 of 20 in control logic at each level. The three
survivors are listed below.

The macro model fills every word with garbage when ``pwr_sf_ack`` falls,
because the macros lose their contents while VDD_SF is off. A set that a
sweep leaves out then answers LOCKED or hits.

No port can make a sweep fail, so the isolation run holds ``sweep_done`` of
``u_slice_5`` low through one wake. The force comes from a hook loaded as a
second top, because sign-off does not let its testbench reach inside the
design, and the run therefore stands among the project's checks with a bad
clamp as its failing case. Without the hook the sweep passes and the run
fails. The run checks IRQ bit 4 and the isolated mask, and that the top
answers every request for the slice (LOOKUP with holders 0xF, FILL and
RELEASE with holders 0, all with status OFF) while the other slices serve
as usual. While the slice is isolated its other outputs are forced active
(credits, responses, a victim, ``bi_idle`` low, merge and parity reports).
No victim, response, count or IRQ bit may come through its closed clamps,
and the drain must finish. A later wake with a good sweep keeps the slice
isolated without a new error, and rst_sf_n ends the isolation.

Reset in each cycle of a transfer covers the crossings of section 5.3 as
follows. Every command uses the one CMD handshake, so rst_sf_n is applied
in each cycle of a SNAPSHOT and hresetn in each cycle of a SNAPSHOT and of a
HOLD. The IRQ crossing is cut in each cycle by rst_sf_n on the wake-done
event and by hresetn on the cancel event. ``pwr_sf_ack`` and the rail
request are cut by rst_sf_n in each cycle of a rise in UP and by hresetn in
eight successive cycles of a fall in DOWN and of a rise in UP. The STATUS
levels change at the same edges as these events. The runs cover the resets
at RTL level only.

The mutants below survive every run. Each is equivalent at the ports
under *ANORTHITE-SF interface*, or cannot be reached by a test.

=================================== ==========================================
Survivor                            Reason
=================================== ==========================================
Free flag of a back-invalidation    The entry is returned one cycle late. That
entry not set by a FILL that        changes only which entry a later victim
returns its reservation at S4       takes and the cycle in which a FILL waiting
(``sf_bi_queue``, ``free_next``)    for an entry enters its bank, and the
                                    interface leaves both free (section 4.5)
Bit 27 of the merge counter         A carry into bit 27 needs 2^27 merges, at
(``sf_counters``)                   least 16.8 ms with all eight slices merging
                                    every cycle, which no run reaches
``!slice_rst_n`` in the reset of    slice_rst_n is asserted only with rst_sf_n,
the router's request credits        which resets the credits itself, or in
(``sf_router``)                     DOWN, after the drain has returned every
                                    credit, so the term never changes a count
=================================== ==========================================

10.3 Sign-off and the project's scripts
---------------------------------------

Each level is judged by the installed sign-off command in all three
modes. It covers the testbench on RTL and netlists, coverage and mutants,
equivalence, crossings, timing, electrical rules, placement, routing,
the power grid, static IR drop, DRC and LVS. The project's scripts
cover the rest and are listed below.

=========================== ========================================================
Script                      Passes when
=========================== ========================================================
Flat timing                 The routed levels, timed together with each slice's
                            parasitics at both corners and in all modes, show no
                            negative setup or hold slack
Scan shift simulation       A pattern shifted through each of the ten chains at gate
                            level comes out after the chain's length, with
                            ``pwr_sf_req`` high and the clamps open
Four-state reset check      On the final netlists, from an unknown and from a random
                            start state, no control output (readies, valids,
                            ``pwr_sf_req``, ``ahb_hreadyout``, ``ahb_irq``) is
                            unknown after reset. Each reset is applied at its
                            minimum length alone, together and in mid-traffic, and
                            hresetn and rst_sf_n in each cycle of a SNAPSHOT
                            crossing. No port transfers while rst_sf_n is
                            asserted, the access in the first cycle after rst_sf_n
                            is answered after the sweep and misses, the AHB-Lite
                            write in the first cycle after hresetn is taken, and
                            hresetn leaves ``pwr_sf_req`` alone
Gate-level power cycle      On the final netlist, with the slice outputs forced
                            unknown while off, no top flop or port is unknown, and
                            every LOOKUP after the sweep misses
Clock-tree slew             At the slow, typical and fast corners and in each mode,
                            the slew at every pin on the clock nets of both levels
                            (ports, tree buffers, clock gates and sinks) is within
                            the constraints' limit
Utilization and SLVT share  The slice's placed utilization is within 2 points of
                            56%, and SLVT cells are at most 35% of the slice's
                            cells, of the top's own cells and of the cluster's
                            (the top with its eight slices)
Sweep-window power          The power over the sweep window is below the
                            workload's, at each level
Macro power                 Sign-off's macro power is within 5% of 0.3 + 3.7d mW per
                            macro, where d is the macro clock activity of the
                            slice's own sign-off run over its power window, and the
                            adder in the configuration, and in that run, is the one
                            that d gives
Power intent names          Every instance, pin, port and supply that the UPF of
                            each level names is in the final netlist and DEF, with
                            the direction that the UPF implies
Top hold cells              The routed top holds at most 2,500 hold cells, and at
                            most 500 of them end on a scan input (release 1.1). A
                            hold cell is one that repair names hold*, or any HB
                            delay cell
=========================== ========================================================

Flat timing also reports the clock insertion at register clock pins for
each clock, as minimum, mean and maximum with their spread, and for clk_sf
at the top's registers, at the slices' and over both. The release 1.1 goals
that sign-off has figures for (top cell area at most 4,800 um2, mean clk_sf
arrival at the top's registers at most 650 ps at the slow corner, cluster
power not above release 1.0's 179.12 mW) stand as goals in the top's
sign-off configuration.

The slice passed sign-off in run sl-so2. The top's run tp-so2 passed 28
checks and failed the static IR check, which found its feed points off the
grid of the release die and did not run. With the feed points written again
for that die, the top's run tp-so3 on the same layout gave SIGNOFF PASS.
Release 1.0 (commit 4ce009e) was then built and signed off by one ``make
signoff`` in a clean clone, with sign-off's release bars: runs sl-so3 and
tp-so4 gave SIGNOFF PASS at both levels, on the same netlists and layouts
as sl-so2 and tp-so3, and the project's scripts passed on their final
netlists and layouts in the same call (run ck-3), with the figures below.

=========================== ========================================================
Script                      Result in ck-3
=========================== ========================================================
Flat timing                 Setup +17.0 ps at the slow corner (func and sf_off), hold
                            +5.8 ps at the fast corner (func and shift)
Scan shift simulation       Ten chains, the longest 7,504 flops
Four-state reset check      Control outputs known at 1,407 samples in the slice and
                            14,118 at the top
Gate-level power cycle      7,310 top registers and every port known, 16 of 16
                            LOOKUPs miss after the sweep
Clock-tree slew             Within 90 ps at every corner and mode (section 9)
Utilization and SLVT share  Slice 57.1%. SLVT 2.6% of the slice, 4.6% of the top
                            and 2.8% of the cluster
Sweep-window power          Slice 12.30 mW against 20.01 mW, cluster 99.54 mW
                            against 179.12 mW
Macro power                 1.392 mW per macro against 1.377 mW by the rule
                            (+1.1%), adder 0.465 mW
Power intent names          Every name found, 12 commands in the slice and 170 at
                            the top
=========================== ========================================================

Release 1.1 (commit e6dad9b) was built the same way: sl-so6 and tp-so8
gave SIGNOFF PASS at both levels with every release 1.1 goal met, and the
project's scripts passed in the same call (run ck-6). Flat timing reads
setup +28.5 ps at the slow corner and hold +8.2 ps in func and shift and
+7.9 ps in sf_off at the fast corner, the top's clock-tree slew is 84.8 ps
at the slow corner, the top holds 1,645 hold cells with every HB delay
cell counted (46 on scan inputs), SLVT is 2.5% of the top and of the
cluster, and the sweep window's cluster power is 99.56 mW against
178.06 mW. The other results equal those of ck-3. A first candidate,
commit deecb80 (sl-so5, tp-so6, ck-4), passed sign-off at both levels but
missed flat timing by 0.2 ps in shift mode on the path from ``scan_in[8]``,
which section 7.3's port repair closed.

Before commit 6fc9d23 the sweep check added the eight slices' own figures
to a top figure that already holds them, and printed 339.18 mW as the
cluster's workload power in ck-2. It now compares the cluster once. The
isolation run is not part of this set and was not run on the release
netlists.

10.4 RTL freeze
---------------

The RTL is frozen at commit 0c0ad1c, after the first whole sign-off runs of
both levels and with coverage at 100% of lines and branches. A later RTL
change needs a reason from a report, a review or a failing test. The first
such reason is the top's setup miss on the spine in run tp-rt3, which called
for one more register stage in the request broadcast and in the
back-invalidation merge's inputs. The changes and their reasons are listed
below.

========================== =====================================================
Change                     Reason
========================== =====================================================
Column registers in the    ``setup/sf_off/SS: -0.03862 ns``, from
request broadcast          ``u_router.g_port[3].spine_word[53]`` to
(section 7.2)              ``u_slice_4/req_data[284]``, 97 of 8504 endpoints
Victim registers beside    ``setup/func/SS: -0.039015 ns``, from
each clamp (section 3.7)   ``u_slice_7/bi_data[33]`` to
                           ``u_bi_merge.bi_data[51]``, 139 of 13482 endpoints
Acknowledge registered at  The acknowledge paths of the same run, from
the port and per slice     ``u_bi_merge.ack_entry`` to the slices'
(section 3.7)              ``bi_ack_entry`` and from ``bi_ack_id`` to the
                           decoder, which missed by a few picoseconds
Request queues of five     The column register lengthens the credit round trip
entries (section 3.5)      to five cycles
Victim register loads once Design review row 36: the 600 victim register bits
per victim                 were clocked in every cycle that their slice showed
                           no victim
========================== =====================================================

The lookup latency rises to 11 cycles and leaves one cycle for a further
stage (section 3.3).

Release 1.2 changed the RTL only through the patch of section 12.3, applied
to a copy. Release 1.3 carries that change and the repairs of section 13.2
in the RTL itself, and commits e6dad9b and ae41d8b still build releases 1.1
and 1.2.

11 Results of the protocol models
=================================

Two Murphi models check the filter's protocol: one of the messages, with the
tiles, the back-invalidation handshake and the power sequence, and one of
the bank pipeline cycle by cycle against the same operations applied one at
a time. They are described, with what they leave out, in the README of the
``model`` directory, and ``make model`` runs them. The top's spine, column
and acknowledge registers change neither model, since a request or an
acknowledge between the top and the slice already waits any number of
steps in the message model. The handshake between the merge and the slice
queues is derived in section 3.7 instead. The models were run again on the
present files with two threads, and the results are listed below.

============ ============== ========= ========================================
Model        States         Time (s)  Result
============ ============== ========= ========================================
protocol     18,172,398     351       No error: never miss, data only after
                                      the response, no overlap, no deadlock
pipeline     19,764,128     313       No error: every answer, victim and set
                                      image equals the reference
============ ============== ========= ========================================

The state counts equal those of the earlier run on four threads, which
took 194 and 167 seconds.

The models called for the rules below, which the interface specification
now states (sections 4.2 and 5). Each rule was removed in turn, and the
model failed as shown, so each trace is also a testbench case.

============================== ============== ===================================
Rule                           Failure        Case
============================== ============== ===================================
A group that is invalidated    never miss     A FILL's response is delayed while
while its FILL of a covered                   another group's fills evict the
region is outstanding drops                   region; the group acknowledges the
that FILL's data                              victim, then uses the late data
Victims stay visible until     never miss     bi\_ takes a victim before its
acknowledged                                  holder has invalidated
SLEEP only with every FILL     never miss     A FILL applied before HOLD is
answered and its data dropped                 answered during DRAIN
S5 to S4 bypass                reference      A FILL directly behind a FILL of
                                              another region of the same set
Forwarding from S5 and from    reference      A LOOKUP two or three cycles
the retired write into S3                     behind a FILL of the same set
Write stall                    port conflict  A LOOKUP four cycles behind a FILL
============================== ============== ===================================

Holding the acknowledge until the group's FILL is answered, instead of the
first rule, deadlocks when the queue is full with that region's victim and
the group's next FILL waits for a queue entry.

12 Release 1.2 broadcast ECO
============================

Release 1.2 is commit ae41d8b. The ECO's steps below stay in ``eco``, with
``signoff/sf_top_eco.toml`` and ``designs/sf_top_eco.json``, and run at that
commit. Release 1.3 builds the top from the RTL instead (section 13).

12.1 Approach
-------------

Release 1.1 is taped out, so the broadcast mode of section 2.7 is added as
an ECO on release 1.1's routed and filled top. The ECO adds cells and the
nets between them and keeps the top's ports, pins, pin order, outline,
placement and clock tree. The slice and its views are those of release 1.1.

12.2 Structure
--------------

The new logic is listed below. Every new flop is a scan flop.

================== ============================ ===================================
Item               Place                        Content
================== ============================ ===================================
Mode bit           Register block, hclk, west   One flop, reset by hresetn alone,
                   end of the spine             set by an accepted CMD 5 and
                                                cleared by an accepted CMD 6
Command decode     Register block               Codes 1 to 6 start the one CMD
                                                handshake, where release 1.1
                                                took 1 to 4. STATUS bit 3 reads
                                                the mode bit
Flag synchroniser  Wrapper ``sf_sync_clear``    Two flops in clk_sf with a
                   (``u_broadcast_sync``),      synchronous clear by the
                   beside the response          synchronised rst_sf_n
                   crossbar
Override (x4)      Response crossbar, at each   One flop loaded with the flag
                   port's output register       beside the word, and HIT and 0xF
                                                on the way to the port for a
                                                LOOKUP that a slice answered.
                                                LOCKED keeps its status, and OFF
                                                marks the top's own answers,
                                                which pass unchanged
================== ============================ ===================================

Each port's output register takes the flag in a flop of its own, loaded by
the same clock gate as the word, and the word is changed between the
register and the port's buffer. A response therefore takes the flag's value
of the cycle in which it is loaded, as the interface requires, and every
port bit is still driven from registers alone, so the lookup latency stays
11 cycles (section 3.3). The change could not stand in front of the
register: the word's input paths from the arbiter are the top's tightest,
and a first ECO run that decoded the op and status there left them 81 ps
short at the slow corner (runs/tp-eco1.rst). The port paths had 184 ps or
more. The override leaves flow control alone, so the cluster still takes
four LOOKUPs a cycle. A slice never answers OFF, so the status alone tells
the top's answers from the slices'.

The register block stands at the west end of the spine and the crossbar
at its centre, about 370 um away. A flag made at the west end would have to
reach the four output registers within one clk_sf cycle over up to about
600 um. At 330 um the wire alone is about 62 fF, against the 46 fF that a
flop's output may drive, and at 600 um its RC is about 1.4 ns, more than
the period, so sizing the new cells could not close it. The synchroniser
therefore stands beside the crossbar. The long wire then runs from the mode
bit to the synchroniser's first flop, where it is a crossing bounded at
1.0 ns like the others (section 5.3), and the repeaters that it takes at
the flow's 150 um spacing only delay the switch. The clk_sf net from the
synchroniser to the four output registers is short.

The mode bit and the command's request leave the register block at the
same hclk edge. The flag changes within the crossing's 1.0 ns and 3 clk_sf
cycles, while the command's four-phase handshake crosses between the clocks
four times before STATUS.busy falls. The flag has therefore changed at
every port when busy falls.

Neither protocol model changes (section 11). The mode only adds holders to
a LOOKUP's answer, which the rule that the filter never misses allows, and
it changes no state that the models hold.

12.3 Implementation
-------------------

At commit ae41d8b the ``rtl``, ``tb``, ``constraints`` and ``flow``
directories are as release 1.1 was taped out, so make rebuilds release
1.1's routed top first.
The change to the RTL, the reference model and the testbench is kept in
``eco`` as three patches (``rtl.patch``, ``model.patch`` and
``tb.patch``), which make applies to a copy under ``build/eco``. The
testbench patch is written from the interface by an engineer other than
the RTL patch's author.

The ECO is the scripted stage ``eco/sf_top_eco.tcl`` on release 1.1's final
top database. Its steps are listed below.

1. Add the new cells of section 12.2: the mode bit, the synchroniser's
   two flops and the four ports' flag flops as scan flops, the command
   decode, the STATUS readback and the four overrides.
2. Stitch the six new clk_sf flops into chain 8 and the hclk flop into
   chain 9, each beside its nearest chain neighbour on the same clock net.
3. Remove fill only where the new cells go, and place only the new cells.
4. Fill the gaps that remain with fill cells of the ECO's own prefix.
5. Route incrementally and extract.
6. Repair by sizing the new cells and by repeaters and delay cells on the
   ECO's own new nets alone: repeaters on the long wire at the flow's
   150 um spacing, and delay cells on a new scan link that joins a gated
   and an ungated branch of the clock tree.

The constraints of the three modes are those of release 1.1.

12.4 Sign-off configuration and goals
-------------------------------------

The ECO top has a sign-off configuration of its own with the locked
``sf_top`` limits unchanged. Its frozen table starts from release 1.1's
final top database and keeps ports, pins, pin order, outline, placement and
clock tree. Its except list names the seven new clock sinks. The check
takes neither new cells nor fill as changes to the start, and an exception
that matches no change fails, so the fill that the ECO removes and adds is
counted by prefix in the ECO's own report. A crossing
entry lists the new synchroniser. The goals are listed below.

=============================== =================== ===============================
Figure                          Goal                Judged by
=============================== =================== ===============================
Logic cells added               At most 80          The ECO's own report, fill
                                                    apart, with sign-off's
                                                    cells_added recorded beside it
Cells moved                     None                Sign-off's frozen check
Top cell area                   At most 4,810 um2   Sign-off
Cluster power                   At most 179.12 mW   Sign-off, at the workload
Mean clk_sf arrival at the      At most 650 ps      Sign-off, as in release 1.1
top's registers, slow corner
Setup and hold                  Pass in every mode  Sign-off timing and flat
                                and corner          timing
Slack of release 1.1 paths      No worse than in    The run record
                                release 1.1, unless
                                the record gives
                                the reason
=============================== =================== ===============================

The area goal leaves 10 um2 above release 1.1's 4,800 um2 for the new
logic, and the power goal stays at release 1.0's figure.

12.5 Verification
-----------------

The patched testbench adds the runs below to those of section 10.2, and
the patched reference model gives the answers of section 2.7, with either
setting allowed in the windows of *ANORTHITE-SF interface*, section 4.6.
Sign-off's bench takes at most 12 runs, so each new run follows an
existing one in the same simulation (``+test=power,broadcast``,
``+test=reset_min,broadcast_reset`` and ``+test=stream,workload
+broadcast``), and starts again from both resets. The isolation run of
section 10.3 also runs with ``+broadcast``, where the isolated slice's
answers must stay the top's own.

====================== ========================================================
Run                    Content
====================== ========================================================
broadcast              The mode switched on and off in mid-traffic at all four
                       ports. LOCKED, OFF and isolated-slice answers with the
                       mode set. CMD 5 and 6 ignored while busy. STATUS bit 3
                       read back after each command
broadcast_reset        With the mode set, rst_sf_n alone and hresetn alone at
                       their minimum lengths from mid-traffic, with an access
                       in the first cycle after each reset. After rst_sf_n,
                       every LOOKUP that a slice answers after the sweep is
                       HIT with 0xF and STATUS bit 3 reads 1. After hresetn,
                       readback and answers agree
workload +broadcast    The workload with the flag set, which must still give
                       4.000 LOOKUPs a cycle and a longest uncontended LOOKUP
                       of 11 cycles
====================== ========================================================

``make signoff`` builds release 1.1, applies the ECO and runs sign-off of
``sf_slice``, ``sf_top`` and the ECO top, then the project's scripts of
section 10.3 on the ECO top (scan shift through every chain, four-state
reset, gate-level power cycle, flat timing, clock-path slew, level
figures, hold cells, power intent names and the floorplan check). Sign-off
judges the ECO top against the patched RTL, equivalence included. The
ECO's runs are recorded in runs/tp-eco1.rst and runs/tp-eco2.rst.
Release 1.2, commit ae41d8b, was built in one such call in a clean clone
with sign-off's release bars: sl-so8, tp-so11 and tp-so12 gave SIGNOFF
PASS for the slice, release 1.1's top and the ECO top, and the project's
scripts passed on both tops (runs ck-9 and ck-10, record
runs/tp-so12.rst).

13 Release 1.3
==============

13.1 Approach
-------------

The top's RTL carries the broadcast change of section 12 and the three
repairs below. The top is synthesized and laid out from it with release
1.1's flow, constraints, floorplan and pin order, so its outline, pins and
chains' ports are unchanged while its placement, clock tree and routing are
new. The slice, its layout and its views are those of release 1.1.

13.2 Repairs
------------

The repairs are listed below, each with the design review row that gives
its fault.

======================== ============================== =====================================
Repair                   Place                          Content
======================== ============================== =====================================
Order after a wake       Router, one flop per port      Set by each OFF answer and cleared
(review row 41)                                         once the top's buffer of the port is
                                                        empty. While it is set, none of the
                                                        port's requests passes to the slices
                                                        (section 6.2)
Rail request in reset    Power controller, one flop     Records that the request has been low
(review row 42)                                         in this reset. The request rises while
                                                        the acknowledge is low and falls only
                                                        until it has been low (section 6.3)
Snapshot copy            Counters, one flop; register   The clear that rst_sf_n asks for waits
(review row 43)          block; command bridge          until clk_sf sees no command request,
                                                        and hclk copies the bank as the
                                                        acknowledge arrives (section 5.3)
======================== ============================== =====================================

No OFF answer is given in ON, so the throughput of four LOOKUPs a cycle and
the lookup latency of 11 cycles are those of release 1.2.

13.3 Testbench
--------------

The testbench and reference model are frozen at release 1.1. Their changes
are two patches in ``tb/patches``, which make applies in order to a copy
under ``build/bench``: ``broadcast.patch`` holds the runs of section 12.5
and the model's broadcast answers, and ``repairs.patch`` the runs below.
Sign-off's bench takes at most 12 runs, so each new run follows an existing
one in the same simulation (``+test=ordering,wake_order`` and
``+test=parity,reset_hold``).

============ ==================================================================
Run          Content
============ ==================================================================
wake_order   Port 3 holds ``fab3_rsp_ready`` low from SLEEP on and sends twelve
             LOOKUPs to six banks, which the top answers OFF. After WAKE and
             ON it sends twelve more to the same banks, and 60 cycles later
             takes its answers. Each bank's answers must leave in the order
             of their requests, with their contents as the model gives them
reset_hold   rst_sf_n held for 4,000 cycles with a regulator that answers 20
             hclk cycles after each change, once with the rail on (one fall
             and one rise of ``pwr_sf_req`` in all) and once with it off (no
             fall and at most one rise in the reset)
snap_reset   SNAPSHOT and HOLD, each with rst_sf_n asserted in each cycle from
             the command's write until after STATUS.busy falls. The snapshot
             hook, a second top, fails the run if the bank changes after the
             cycle that follows the command's acknowledge and before its copy
             into hclk, or if the copy differs from the bank
============ ==================================================================

snap_reset reads registers inside the design, which sign-off's bench may
not, so it runs among the project's scripts (section 10.3) as the snapshot
check, with a bad input whose clear acts while a request is high.

13.4 Sign-off and goals
-----------------------

The top's sign-off configuration keeps the locked ``sf_top`` limits and
takes release 1.2's goals for the same logic: top cell area at most
4,810 um2, cluster power at most 179.12 mW and mean clk_sf arrival at the
top's registers at most 650 ps at the slow corner. The project's hold cell
check keeps release 1.1's bounds of 2,500 hold cells and 500 on scan
inputs. ``make signoff`` builds the slice and the top and runs sign-off of
both levels, the floorplan checks of both placed levels and the project's
scripts of section 10.3, the isolation run with and without the broadcast
flag and the snapshot check among them.

Release 1.3, commit 8ca7226, was built in one such call in a clean clone
with sign-off's release bars: sl-so11 and tp-so15 gave SIGNOFF PASS for
the slice and the top, and the floorplan checks and the project's scripts
passed on both levels (run ck-11, record runs/tp-so15.rst).

