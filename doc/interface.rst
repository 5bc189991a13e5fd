.. ==========================================================================
.. interface.rst
.. Ports, registers and observable behaviour
.. ==========================================================================

==================================
ANORTHITE-SF interface
==================================

1 Overview
==========

ANORTHITE-SF answers snoop lookups for 4 KB regions and records the regions
that the compute tiles fill. Four fabric ports carry requests and responses,
one back-invalidation port carries victims out and their acknowledgements in,
an AHB-Lite slave holds control, status and counters, and a two-wire
handshake switches the slice rail VDD_SF through the package regulator.

This document gives everything that is visible at the ports of ``sf_top`` and
at the ports of the hardened ``sf_slice``. Field positions and codes are
defined once, in ``rtl/sf_pkg.sv``, and repeated here.

This is the release 1.3 revision. Release 1.2 added the broadcast mode
(section 4.6), with CMD codes 5 and 6 and STATUS bit 3, and every row or
paragraph that it added or changed is marked release 1.2. Release 1.1
ignores CMD codes 5 and 6 as it ignores code 0 and reads STATUS bit 3 as
zero. Release 1.3 keeps the broadcast mode, and its rules for the order of
OFF answers after a wake (section 4.5), the rail request during rst_sf_n
(section 5) and the last snapshot after rst_sf_n (section 6) hold for
release 1.3 alone.

2 Ports of sf_top
=================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ===== ======= =============================================
Port           Dir   Width   Description
============== ===== ======= =============================================
clk_sf         in    1       Filter clock, 1.0 GHz
rst_sf_n       in    1       clk_sf domain reset, active low, asynchronous
                             assertion
hclk           in    1       AHB-Lite clock, 250 MHz, asynchronous to clk_sf
hresetn        in    1       hclk domain reset, active low, asynchronous
                             assertion
test_mode      in    1       Test mode: clamps open, pwr_sf_req held high,
                             reset synchronisers bypassed
scan_en        in    1       Scan shift enable; opens every clock gate
scan_in        in    10      Scan chain inputs (section 7)
scan_out       out   10      Scan chain outputs
============== ===== ======= =============================================

rst_sf_n gates the fabric readies and valids and ``bi_valid`` without a
register, so these outputs fall as soon as it is asserted. Its path to each
of them settles within 1.0 ns less the output's delay budget, 600 ps for a
fabric output and 550 ps for ``bi_valid``. Its pin stands on the north edge
beside the back-invalidation port, close to the outputs that it gates.

2.2 Fabric ports
----------------

Each of the four fabric ports n (0 to 3) has a request channel and a response
channel with valid/ready flow control. A transfer takes place on a rising edge
of clk_sf when valid and ready are both high. Valid, once high, stays high
with stable data until the transfer.

================ ===== ======= ============================================
Port             Dir   Width   Description
================ ===== ======= ============================================
fabN_req_valid   in    1       Request valid
fabN_req_ready   out   1       Request ready. Low while rst_sf_n is low.
                               A request that must be held is taken into
                               the port's two-entry input buffer and waits
                               there, and ready falls when the buffer is
                               full
fabN_req_data    in    80      Request (table below)
fabN_rsp_valid   out   1       Response valid. Low while rst_sf_n is low
fabN_rsp_ready   in    1       Response ready
fabN_rsp_data    out   40      Response (table below)
================ ===== ======= ============================================

The request word is laid out as follows. The region number r is physical
address bits 47:12.

========= ======== ==============================================
Bits      Field    Meaning
========= ======== ==============================================
79:78     op       0 LOOKUP, 1 FILL, 2 RELEASE, 3 handled as LOOKUP
77:76     group    Requesting holder group (FILL, RELEASE)
75:68     id       Returned unchanged in the response
67:32     region   Region number r
31:0      sectors  One bit for each 128-byte sector of the region
========= ======== ==============================================

The response word is laid out as follows.

========= ======== ==============================================
Bits      Field    Meaning
========= ======== ==============================================
39:32     id       The request's id
31:30     op       The request's op
29:28     status   0 MISS, 1 HIT, 2 LOCKED, 3 OFF (section 4)
27:24     holders  Holder groups (section 4)
23:22     level    Merge level of the entry that answered, else 0,
                   and 0 for a RELEASE
21:0      (zero)   Reserved
========= ======== ==============================================

2.3 Back-invalidation port
--------------------------

Victims leave on ``bi_data`` in two beats. Each victim carries a 7-bit id,
``{slice, entry}``, and stays visible to lookups until the node returns that
id on the acknowledge channel, which has no ready and is always taken.

============== ===== ======= =============================================
Port           Dir   Width   Description
============== ===== ======= =============================================
bi_valid       out   1       Beat valid. Low while rst_sf_n is low
bi_ready       in    1       Beat ready
bi_data        out   64      Beat (table below)
bi_ack_valid   in    1       Acknowledge valid; ignored while rst_sf_n is low
bi_ack_id      in    7       Id of the victim whose holders have invalidated
============== ===== ======= =============================================

The two beats of a victim follow each other with no other beat between them.
``bi_valid``, once high, stays high with stable ``bi_data`` until the beat
transfers or rst_sf_n is asserted.

====== ======= ===================================================
Beat   Bits    Field
====== ======= ===================================================
0      63      0 (first beat)
0      62:56   id {slice[2:0], entry[3:0]}
0      55:54   level
0      53:50   holders
0      49:36   zero
0      35:0    region (low level bits zero)
1      63      1 (second beat)
1      62:56   id
1      55:32   zero
1      31:0    bitmap
====== ======= ===================================================

2.4 AHB-Lite slave
------------------

The register block is an AHB-Lite slave in the hclk domain. Only word
transfers are decoded (the block has no size input), and every transfer
out of reset completes with zero wait states and an OKAY response.

============== ===== ======= =============================================
Port           Dir   Width   Description
============== ===== ======= =============================================
ahb_hsel       in    1       Select
ahb_haddr      in    8       Byte address, bits 1:0 ignored
ahb_htrans     in    2       Transfer type; NONSEQ and SEQ are decoded
ahb_hwrite     in    1       Write
ahb_hwdata     in    32      Write data
ahb_hready     in    1       Bus ready
ahb_hreadyout  out   1       Slave ready, registered; low from the
                             first hclk edge in reset until three hclk
                             edges after hresetn rises
ahb_hresp      out   1       Response, always OKAY (0)
ahb_hrdata     out   32      Read data
ahb_irq        out   1       Interrupt, level, high while an enabled IRQ
                             bit is set
============== ===== ======= =============================================

2.5 Power handshake
-------------------

The handshake with the package regulator is in the hclk domain and follows a
four-phase protocol. ``pwr_sf_req`` is driven by flops without reset, so
``hresetn`` alone never changes it.

============== ===== ======= =============================================
Port           Dir   Width   Description
============== ===== ======= =============================================
pwr_sf_req     out   1       VDD_SF requested on. High under test_mode
pwr_sf_ack     in    1       VDD_SF stable. Follows pwr_sf_req
============== ===== ======= =============================================

3 Address map of the filter
===========================

The region number is split over slice, bank, set and tag as below. The three
low tag bits are the three low region bits, so a merged entry of level L
covers the 2^L regions that share all other tag bits.

=============== ========================
Field           Region bits
=============== ========================
slice           r[5:3]
bank            r[6]
set             r[14:7]
tag (24 bits)   {r[35:15], r[2:0]}
=============== ========================

An entry is one 64-bit word, laid out as below. Parity is even over the whole
word, so an all-zero word is a valid, empty entry.

========= ======== =======================================
Bits      Field    Meaning
========= ======== =======================================
63:40     tag      Tag; its low level bits are zero
39        valid    Entry in use
38:37     level    Merge level L, 0 to 3
36:33     holders  Holder-group mask
32        parity   Even parity over bits 63:0
31:0      bitmap   Sectors held, OR over the covered regions
========= ======== =======================================

An entry of level L covers region r when its tag and the tag of r agree in all
bits but the L lowest. The entries of a set never overlap, so at most one
covers a region. A way whose stored word fails parity is locked (section 4.4).

4 Operations
============

Every request gets exactly one response on the port that sent it.

4.1 LOOKUP
----------

The answer is the OR of the holders of every source that covers the region
and whose bitmap shares a sector with the request: the covering entry of the
set, and each victim of the slice's back-invalidation queue that has been
written and not yet acknowledged. Status is HIT when the holders are not
empty, else MISS. ``level`` is that of the covering entry. When a way of the
set is locked, the answer is every group (``holders`` = 0xF) with status
LOCKED.

4.2 FILL
--------

A FILL of region r by group g with sectors s is applied to the set in this
order. Locked ways take no part in any step.

1. A covering entry takes g into its holders and s into its bitmap. Status
   HIT.
2. Else the lowest-numbered invalid way takes a new entry of level 0 with
   holders {g} and bitmap s. Status MISS.
3. Else the set is full. For the smallest L from 1 to 3 for which some valid
   way has level at most L and a tag equal to r's tag in all bits above the L
   lowest, all such ways and the new region merge into one entry of level L
   in the lowest of those ways, the others becoming invalid. Holders and
   bitmaps are ORed. Status HIT.
4. Else, for the smallest L from 1 to 3 at which two or more valid ways of
   level at most L share all tag bits above the L lowest, those ways merge
   into the lowest of them at level L (taking the group of the lowest way
   when several qualify), and the new region takes the lowest freed way at
   level 0. Status MISS.
5. Else the first way among the valid ways of the lowest level is the victim.
   It is written to the back-invalidation queue and the new region takes its
   way at level 0. Status MISS.
6. When no way of the set is unlocked, nothing is written. Status LOCKED.

The response carries the entry's holders and level after the update. The tile
may send its memory read for the region only after the FILL response, and the
home agent completes a write that a LOOKUP has snooped before it serves later
reads of the region. Together these rules make a lookup that is ordered
before a fill safe.

The node keeps three further rules, which the protocol model showed to be
needed. A group that receives a back-invalidation of a region while its
FILL of that region is outstanding acknowledges at once and must not use the
data of that FILL's response; it may fill again. A group sends nothing more
for a region until the response to its last request for it has arrived, and
it sends RELEASE only after it has dropped the region. A FILL answered
LOCKED is not recorded, and its data may be used only because every lookup
of that set reports every group until the next power cycle.

4.3 RELEASE
-----------

A RELEASE of region r by group g clears g in an exact (level 0) entry of r.
When no group remains the way becomes invalid (an all-zero word). Status HIT
with the remaining holders. A merged covering entry, or no entry, is left as
it is, with status MISS and empty holders.

4.4 Parity
----------

A way whose word fails parity when read is locked. It is never taken as free,
as a hit, as a merge partner or as a victim, and it is never written, so it
stays locked until the sweep after the next power-up. Each lookup of its set
answers every group. The first error after a snapshot is logged with its
slice, bank, set and way, every error is counted, and IRQ bit 3 is set. A
locked way is cleared only by a power cycle, which needs the tiles flushed.

4.5 Ordering
------------

Requests from one port to one bank complete in the order they were accepted.
Requests from different ports to one bank are ordered by the bank's arbiter.
Responses on a port can return out of order across banks. After a wake, a
port's requests pass to the slices only once the OFF answers that the top
gave that port have left the top's buffer, so they leave ahead of the
slices' answers.

An operation that enters a bank after a FILL or RELEASE to the same set sees
its result, with one exception: a LOOKUP that enters the bank in the cycle
directly behind a FILL or RELEASE of the same set is ordered before it. A
FILL's response leaves after its update, so a LOOKUP that the home issues
after a FILL's response always sees it.

The two banks of a slice share one update datapath. When both offer a FILL
or RELEASE in the same cycle, the bank that did not take the slice's last
update enters first and the other enters in the next cycle, so its response
leaves one cycle later. After the slice reset bank 0 goes first. This order
is fixed.

A FILL that finds every back-invalidation entry of its slice reserved waits
in its request queue. The cycle in which it enters its bank after an entry
is returned is free, and so is the free entry that it reserves, which
becomes the entry field of its victim's id.

4.6 Broadcast mode (release 1.2)
--------------------------------

In broadcast mode every LOOKUP that a slice answers reports every holder
group, while FILL and RELEASE go on recording exactly as before. The filter
may over-report, so the mode is safe to enter, and because recording never
stops it can be left at any time without a flush. CMD 5 (BROADCAST_ON) sets
the mode bit and CMD 6 (BROADCAST_OFF) clears it, in the hclk cycle in which
the CMD write is accepted. STATUS bit 3 reads the mode bit live. The flag
that the response ports use is the mode bit synchronised into clk_sf, and
while it is set the responses are changed as below.

========================================== ===================================
Response                                   While the flag is set
========================================== ===================================
LOOKUP (op 0 or 3) answered by a slice     Status HIT, holders 0xF
with MISS or HIT
LOOKUP answered by a slice with LOCKED     Status LOCKED, holders 0xF
Answer of the top, status OFF (slices      Unchanged
off, isolated slice)
FILL and RELEASE                           Unchanged
========================================== ===================================

The id, op and level fields are never changed. Back-invalidation, the
counters and the SNAP registers are unchanged by the mode, so victims are
still sent and must still be acknowledged.

A response takes the flag's value in the cycle in which it is loaded into
its port's output register, the cycle before it is first offered on
``fabN_rsp_valid``. A response that ``fabN_rsp_ready`` holds at the port
keeps the setting that it was loaded with. When STATUS.busy falls after CMD
5 or CMD 6, the new setting is in effect at every port. A response loaded
from the cycle in which the write is accepted until busy falls may leave
with either setting, and the order in which the responses of that window
take the new setting is free. STATUS bit 3 shows the new setting from the
accepted write on, so software that needs the mode in effect waits for
busy to fall.

Each reset asserted alone acts on the mode as below. After both resets
together the mode is off.

========== ======================= ============================================
Reset      Mode bit, STATUS bit 3  Responses
========== ======================= ============================================
rst_sf_n   Kept                    The flag is cleared during the reset and
                                   follows the mode bit again within 3 clk_sf
                                   cycles after the release, long before the
                                   sweep ends. Every response after the reset
                                   takes the mode bit's setting
hresetn    Cleared at the first    The flag clears within 3 clk_sf cycles of
           hclk edge of the reset  the mode bit. A response loaded while
                                   hresetn is asserted, or within 3 clk_sf
                                   cycles after it ends, may leave with either
                                   setting, and every later response leaves
                                   with the mode off
========== ======================= ============================================

5 Power sequence
================

The power controller runs in clk_sf. Software drives it with commands through
the CMD register.

========= ====== ===========================================================
State     Code   Meaning
========= ====== ===========================================================
ON        0      Slices on, requests pass
HOLD      1      New fills held at their ports; lookups and releases pass
DRAIN     2      Nothing is sent to the slices; waiting for outstanding
                 requests, empty back-invalidation queues, and settling.
                 Answers waiting in the top's buffers count as
                 outstanding
DOWN      3      Clamps closed, slice reset asserted, pwr_sf_req low,
                 waiting for pwr_sf_ack low
OFF       4      Slices off. Lookups and releases are answered by the top
                 with status OFF and empty holders; a fill starts a wake
UP        5      Waiting for pwr_sf_ack low if it is high, then
                 pwr_sf_req high, waiting for pwr_sf_ack, then slice reset
                 for 16 cycles
SWEEP     6      Slices sweep every way invalid, clamps closed, for a fixed
                 count of SETS x WAYS + 16 cycles (1,296 at WAYS = 5); then
                 the clamps open and every slice's sweep-done flag is
                 checked
========= ====== ===========================================================

Power-down takes two commands. HOLD stops new fills. Software then confirms
that the tiles are flushed, meaning that no group holds streamed data and
every FILL that has passed the top has been answered and its data dropped,
and sends SLEEP. A fill that arrives while in HOLD
cancels the power-down (IRQ bit 2), and the controller returns to ON. A slice
whose sweep-done flag is low after SWEEP is isolated: its bit is set in the
isolated mask, IRQ bit 4 is set, and the top answers its requests itself
(LOOKUP: holders 0xF, status OFF; FILL and RELEASE: holders 0, status OFF).

BROADCAST_ON and BROADCAST_OFF (release 1.2) apply in every state and
change none. While the slices are off the top's answers carry status OFF,
so the mode does not change them (section 4.6).

After rst_sf_n the controller starts in UP, so the filter always begins empty.
rst_sf_n is asserted by the node only while the tiles hold no streamed data.
During the reset the rail request rises whenever the acknowledge that the
controller sees is low, and falls only while it has not yet been low in
that reset. The request changes only while the acknowledge equals it. A
reset with the rail on therefore switches VDD_SF off and on once however
long it lasts, a reset with the rail off switches it on at most once, and a
reset during DOWN never restarts the rail before the regulator has switched
it off.

6 Registers
===========

Registers are 32 bits wide. Fields not listed read as zero, bits outside
the listed fields are ignored on writes, and every register resets to zero
on hresetn.

====== ============ ====== ==================================================
Offset Name         Access Fields
====== ============ ====== ==================================================
0x00   CMD          W      [2:0] 1 HOLD, 2 SLEEP, 3 WAKE, 4 SNAPSHOT,
                           5 BROADCAST_ON, 6 BROADCAST_OFF (5 and 6 release
                           1.2). Ignored while STATUS.busy is set.
                           Other codes (0 and 7, and 5 and 6 in release
                           1.1) are ignored and do not set STATUS.busy
0x04   STATUS       R      [0] busy, [1] slices on (ON and HOLD),
                           [2] slices off (OFF), both synchronised live,
                           [3] broadcast mode bit, live (release 1.2)
0x08   IRQ_STATUS   R/W1C  [0] sleep done, [1] wake done, [2] cancelled,
                           [3] parity error, [4] sweep error
0x0C   IRQ_ENABLE   RW     [4:0]
0x10   SNAP_STATE   R      [2:0] power state, [15:8] isolated slices
0x14   SNAP_PLOG    R      [0] valid, [3:1] slice, [4] bank, [12:5] set,
                           [15:13] way
0x18   SNAP_LOOKUPS R      Lookups accepted
0x1C   SNAP_FILLS   R      Fills accepted
0x20   SNAP_RELS    R      Releases accepted
0x24   SNAP_EVICTS  R      Victims sent on ``bi_``
0x28   SNAP_MERGES  R      Fills that merged entries (steps 3 and 4)
0x2C   SNAP_PERRS   R      Parity errors detected
====== ============ ====== ==================================================

SNAPSHOT copies the counters, state and parity log into the SNAP registers;
STATUS.busy falls when the copy is complete. The SNAP registers are held in
hclk and are loaded as any command completes, so between commands they
keep the last snapshot, and hresetn clears them to zero. hresetn does not
clear the last snapshot, which is held in clk_sf, so the next command loads
it again. rst_sf_n clears the last snapshot while clk_sf sees no command
request, so a command in flight when it is asserted loads the snapshot
from before the reset or zero, and a later command other than SNAPSHOT
loads zero. The counters are 32 bits and wrap. The parity log is cleared
by the snapshot that reads it.

BROADCAST_ON and BROADCAST_OFF (release 1.2) complete through the same
handshake as the other commands, so they set STATUS.busy and load the SNAP
registers with the last snapshot.

7 Test
======

Chains are stitched within one power domain and one clock.

========== ===================================================
Chain      Content
========== ===================================================
0 to 7     Slice 0 to 7 (VDD_SF, clk_sf)
8          Top, clk_sf registers
9          Top, hclk registers
========== ===================================================

Chain n enters on ``scan_in[n]`` and leaves on ``scan_out[n]``. The ports of
chains 0 to 3 are on the north edge and those of chains 4 to 7 on the south
edge, each above or below its own slice. Those of chains 8 and 9 are on the
west edge. In release 1.2 chain 8 also holds the two flops of the
broadcast flag's synchroniser and the four ports' flag flops, and chain 9
the mode bit.

In the functional modes ``scan_en`` is held at 0. No flop then takes its
scan input, so ``scan_in`` is ignored, and ``scan_out`` follows the last
flop of its chain and must not be sampled. The only requirement in these
modes is a settling bound, because these paths have no clock at the port:
each ``scan_out`` settles within 1.0 ns of the clk_sf edge at the clock pin
of the chain's last flop (the slice's clock pin for chains 0 to 7), and a
change of ``scan_in`` reaches its first flop within 1.0 ns. There is no hold
requirement in these modes. In scan shift the ports are timed at 100 MHz
with 3.0 ns of input and output delay.

8 Ports of sf_slice
===================

The hardened slice sits on VDD_SF. Every output is registered. The top clamps
every output to the idle value given below while the slice is off.

================ ===== ======= ======== ======================================
Port             Dir   Width   Idle     Description
================ ===== ======= ======== ======================================
clk_sf           in    1                Clock
slice_rst_n      in    1                Synchronous reset from the power
                                        controller, registered at the
                                        port, so it acts one cycle later
req_valid        in    4                Request valid, one bit per port
req_data         in    308              Four 77-bit requests, port n at
                                        [77n+76:77n]: {op, group, id,
                                        r[35:6], r[2:0], sectors}
req_credit       out   8       0        Credit return pulse, bit 2n+b for
                                        port n and bank b
rsp_valid        out   4       0        Response valid, one bit per port
rsp_data         out   72      0        Four 18-bit responses {id, op,
                                        status, holders, level}
rsp_credit       in    4                Credit return pulse from the top's
                                        response buffer, per port
bi_valid         out   1       0        Head victim valid
bi_data          out   75      0        {entry, r[35:6], r[2:0], level,
                                        holders, bitmap}
bi_take          in    1                The top took the head victim
bi_ack_valid     in    1                Acknowledge valid
bi_ack_entry     in    4                Entry acknowledged
bi_idle          out   1       1        No queue entry reserved, queued or
                                        waiting for acknowledge
sweep_done       out   1       0        The sweep after reset has finished
ev_merge         out   1       0        A fill merged entries
perr_valid       out   1       0        Parity error detected this cycle
perr_info        out   12      0        {bank, set, way} of that error;
                                        1 + 8 + clog2(WAYS) bits
scan_en          in    1                Scan shift enable; opens every
                                        clock gate
scan_in          in    1                Scan chain input
scan_out         out   1       0        Scan chain output
================ ===== ======= ======== ======================================

A request is sent to the slice only against a credit of its port and bank,
each queue holding five. ``req_credit`` pulses in the cycle after the queue
pops, and the top may spend that credit again from the cycle after it sees
the pulse. A response is sent only against a credit of its port, four after
reset. ``bi_take`` is a one-cycle pulse; after it the slice drops
``bi_valid`` for one cycle and presents its next unsent victim from the
second following cycle, and the top waits five cycles between takes from
one slice. ``bi_data`` must hold from the first cycle of ``bi_valid`` until
the take. ``bi_ack_valid`` is high two cycles after the cycle in which the
acknowledge is valid at the top's ``bi_`` port. The sweep writes one way of
each bank a cycle, SETS x WAYS cycles in all (1,280 at WAYS = 5), and raises
``sweep_done``.
