# ANORTHITE-SF

ANORTHITE-SF is the snoop filter of an HPC accelerator node. It records which
4 KB regions the node's compute tiles hold from streamed fills, with a bitmap
of 32 sectors per region and a 4-bit holder-group mask, so that host snoops
reach only the tiles that may hold data. Adjacent regions merge when a set is
full, and a victim that cannot merge leaves by back-invalidation and stays
visible to lookups until the node acknowledges it.

It is built in ASAP7 at 1.0 GHz as two levels: `sf_slice`, a hardened slice
with two banks of five 256x64 SRAM macros, placed eight times on the switched
rail VDD_SF, and `sf_top`, which holds the fabric router with its column
registers, the response crossbar, the back-invalidation merge, the power
controller, the AHB-Lite registers and the clamps on the always-on rail VDD.
The cluster holds 80 macros, ten to a slice, and about 186,000 cells at
synthesis (20,921 per slice and 18,489 in the top), 204,753 as placed and
234,689 after routing, taps left out.

![sf_top floorplan](runs/sf_top_floorplan.png)

The floorplan of the top as routed in release 1.3: the eight slices in two
rows with their ten macros each, the spine between them with the column
registers (green), router and ingress (blue), response crossbar (red),
back-invalidation merge (purple), register block, power controller and
counters (brown) and clock tree (cyan), the fabric pins on the north edge
(orange), the bi_ pins at its centre, clk_sf at the centre of the south
edge (magenta), the AHB-Lite, handshake and test pins on the west edge, and
the M8 and M9 supply straps as a pale ground. The routed layout is drawn in
[runs/sf_top.png](runs/sf_top.png).

![sf_top spine after the release 1.2 ECO](runs/sf_top_eco.png)

The spine of the release 1.2 ECO top, drawn by eco/eco_picture.py from the
release run's DEF: release 1.1's cells in grey, the ECO's 64 logic cells
and repeaters in red, its seven flops in blue (the mode bit at the west,
the synchroniser beside the crossbar and one flag flop at each port's
output register) and its fill in orange.

The design is described in the [ANORTHITE-SF specification](doc/specification.rst),
its ports and registers in the [ANORTHITE-SF interface](doc/interface.rst),
the review of its plan and of the column stage in the [design review](doc/design_review.rst),
and what chip integration needs in the [integration notes](doc/integration.rst).

## Status

Release 1.3, commit 8ca7226, repairs four faults of release 1.2. One
`make signoff THREADS=4 SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release` in a
clean clone of 8ca7226, with an empty build folder, ran for 6,813 s and
ended with status 0: **SIGNOFF PASS** for the slice (sl-so11, 29 checks,
record 26 of 26) and for the top (tp-so15, 30 checks, record 27 of 27,
goals 5 of 5), the floorplan checks of both placed levels, and every
project check on the final netlists (ck-11), flat timing, hold cells,
scan shift, four-state reset, gate-level power cycle, the isolation runs
with and without the broadcast flag and the snapshot check among them.
The top's DEF equals that of the development run tp-rt13. `make handoff`
in that build then wrote 53 files, manifest PASS for both levels, from
commit 8ca7226 with a clean tree (runs/tp-so15.rst). Releases 1.1
(e6dad9b) and 1.2 (ae41d8b) still build at their commits, and both carry
the four faults below.

| Fault | Repair | Test, failing before and passing after (runs/tp-fx1.rst) |
|---|---|---|
| After a wake, answers of one port and one bank leave out of order when the port holds `fabN_rsp_ready` low | a flag per port holds the port's requests back from the slices while the top's OFF answers to it wait (specification, sections 2.5, 6.2 and 13.2) | `wake_order`: 18 errors before, pass after |
| A held rst_sf_n switches VDD_SF off and on at the regulator's pace | the rail request changes at most once each way in a reset (specification, section 6.3) | `reset_hold`: 23 falls and 23 rises before, one of each with the rail on and none with it off after |
| rst_sf_n can clear the snapshot while hclk copies it | hclk copies as the acknowledge arrives, and the clear waits until clk_sf sees no request (specification, section 5.3) | `snap_reset` with the snapshot hook, rst_sf_n in each cycle of the crossing: 40 errors before, pass after |
| The floorplan checks pass when their script stops | both targets fail unless the script exits 0 and ends with `check: 0 failed` | the bad inputs `drop_pin.py` and `cut_chain.py` under tests/cases/floorplan |

The RTL now carries the broadcast change of release 1.2 itself, so the
top is synthesized and laid out from it with release 1.1's flow,
floorplan and pin order; `make signoff` no longer builds the ECO. The
ECO's scripts and patches (`eco/`, `signoff/sf_top_eco.toml`,
`designs/sf_top_eco.json`) stay in the tree outside the build and CI, and
run at ae41d8b. The testbench and reference model are locked, so their
changes are patches in `tb/patches`, which make applies to a copy in
`build/bench` (specification, section 13.3).

The layout of the repaired top took four development runs before the
release call, which runs/tp-rt10.rst records:

| Run | Commit | Result |
|---|---|---|
| tp-rt10 | 79bfa5b, release 1.1's flow | stopped after the first ECO pass with 3,076 hold cells against the 2,500 allowed: the hold repair padded ends that already met its margin |
| tp-rt11, sign-off tp-so13 | afcce47, hold repair without padding | 622 hold cells; **SIGNOFF FAIL** on crossings (the reset synchroniser's select mapped with a redundant term, so rst_sf_n reached every clk_sf register), slack (port hold, worst -7.1 ps at the fast corner, from a 20 ps gap between the flow's and sign-off's reference for the port budgets) and DRC (two V0.M1.AUX.3 markers); every other check passed |
| tp-rt12 | e920dc0, select rewritten, port hold margin 31 ps | stopped in the ECO's shift pass on two router markers left after 339 port hold cells |
| tp-rt13, sign-off tp-so14 | 6378033, the ECO's functional pass pads again | 1,543 hold cells (44 on scan inputs), cell area 4,757.4 um2 against 4,810, setup +17.9 ps, hold +11.6 ps; every check of the layout passed, crossings, slack, DRC, mutants, power, IR and goals among them, and levels failed only because the slice's sign-off folder it read predates the new synchroniser |

tp-so14's figures were recorded in runs/signoff.csv (8ca7226) before the
release call. A first clean call, at 197b645, gave SIGNOFF PASS for the
slice (sl-so10) and was stopped during the top's layout, since its record
of the top's figures was still release 1.2's. The release 1.3 column of
the table below comes from the call at 8ca7226.

### Release 1.2

Release 1.2, commit ae41d8b, adds the broadcast fallback: CMD 5 and CMD 6
set and clear a mode in which every LOOKUP that a slice answers leaves as
HIT with every holder group, while fills and releases are recorded as
before (interface, section 4.6). Release 1.1 is treated as taped out, so
the change is an ECO on its routed top (specification, section 12): the
RTL, testbench and reference model changes are patches in `eco/`, applied
by make to a copy, and the ECO stage `eco/sf_top_eco.tcl` adds 71 cells to
release 1.1's final top database without moving any of its cells. The
override stands behind each port's output register, with the flag loaded
beside the word, because in front of it the arbiter's paths lost 81 ps
(runs/tp-eco1.rst). One `make signoff` in a clean clone of ae41d8b, with
an empty build folder and the release bars (`THREADS=4
SIGNOFF_THREADS=12`), ran for 6,070 s and ended with status 0: it rebuilt
the slice and release 1.1's top with DEFs equal to release 1.1's and gave
**SIGNOFF PASS** for the slice (sl-so8) and release 1.1's top (tp-so11),
every project check on release 1.1 passed (ck-9), the ECO stage gave the
same DEF as before, and the ECO top got **SIGNOFF PASS** (tp-so12, 31
checks, frozen 7 of 7, record 27 of 27, goals 6 of 6) with every project
check passed on it (ck-10), the isolated slice run with the flag set.
`make handoff` in that build then wrote the ECO top's views (53 files in
`build/handoff_eco`, manifest PASS, its GDS the ECO's) beside release
1.1's (runs/tp-so12.rst). Every sign-off figure of the call equals that of
the earlier runs of the same layouts: sl-so7 and tp-so9 from a clean
call at 56b554b, which failed only the ECO top's record of its bench
figures, then unrecorded, and tp-so10 at 889293c in the same build. runs/tp-eco2.rst records
the ECO. The release 1.2 column below comes from the call at ae41d8b.

### Release 1.1 and 1.0

Release 1.1, commit e6dad9b, recovers area and power at the top. One
`make signoff` in a clean clone of that commit, with an empty build folder
and sign-off's release bars, built both levels from the RTL and gave
**SIGNOFF PASS** for the slice (sl-so6, 29 checks) and for the top
(tp-so8, 30 checks, its levels check on sl-so6 of the same call), with
every release 1.1 goal met, and the project's own checks on the final
netlists (ck-6) **all passed**, flat timing among them (hold +8.2 ps at
the fast corner in every mode). `make handoff` then built the hand-off
views from the same build. A first release 1.1 candidate, commit deecb80,
was signed off at both levels by such a run (sl-so5, tp-so6) but missed
flat timing by 0.2 ps (ck-4); its ECO read the port paths with both
corners loaded, which put their budgets' reference register 23.6 ps late
at the fast corner (runs/tp-rt9.rst).
Release 1.0, commit 4ce009e, remains signed off in full. The RTL and the
slice's layout are those of release 1.0; the top's clock, scan chains and
hold repair changed, as section 7.3 of the specification describes.

The table below gives each target against its measured figure in the
releases, with the run and commit that produced it; its State column is
that of release 1.3. Runs are described in
[runs/README.rst](runs/README.rst), and the sign-off figures of the recorded
runs are kept in [runs/signoff.csv](runs/signoff.csv). The one open item,
the power intent that no installed tool reads, stands in
[signoff/pending](signoff/pending) with its cause, and the weaknesses
listed below the table give theirs.

| Target | Limit | Release 1.0 (4ce009e) | Release 1.1 (e6dad9b) | Release 1.2 (ae41d8b) | Release 1.3 (8ca7226) | State |
|---|---|---|---|---|---|---|
| Lookups per cycle, four ports | at least 3.96 | 4.000 (tp-so4) | 4.000 (tp-so8) | 4.000, and 4.000 with the broadcast flag set (tp-so12) | 4.000, and 4.000 with the broadcast flag set (tp-so15) | met |
| Uncontended lookup latency | at most 12 cycles | 11 (tp-so4) | 11 (tp-so8) | 11, and 11 with the flag set (tp-so12) | 11 (tp-so15) | met |
| Slice sign-off | SIGNOFF PASS | 29 checks, release bars (sl-so3) | 29 checks, release bars (sl-so6) | 29 checks, release bars (sl-so8) | 29 checks, release bars (sl-so11) | met |
| Top sign-off | SIGNOFF PASS | 30 checks, release bars (tp-so4) | 30 checks, release bars (tp-so8) | release 1.1 top 30 checks (tp-so11); ECO top 31 checks (tp-so12), release bars | 30 checks, release bars (tp-so15) | met |
| Top hold cells after routing | at most 2,500 (release 1.1) | 7,357 (tp-so4) | 1,645, delay cells included (tp-so8, ck-6) | 1,645, none added by the ECO (ck-10) | 1,543, delay cells included (ck-11) | met |
| Top hold cells on scan inputs | at most 500 (release 1.1) | 4,109 (tp-so4) | 46 (tp-so8, ck-6) | 46 (ck-10) | 44 (ck-11) | met |
| Top cell area, taps left out | at most 4,800 um2 (release 1.1) | 5,211.7 um2 (tp-so4) | 4,798.0 um2 (tp-so8) | 4,806.5 um2 against the ECO's 4,810 um2 (tp-so12) | 4,757.4 um2 against 4,810 um2 (tp-so15) | met |
| Mean clk_sf arrival at the top's registers, slow corner | at most 650 ps (release 1.1) | 805.4 ps (tp-so4) | 562.7 ps (tp-so8) | 562.9 ps (tp-so12) | 570.3 ps (tp-so15) | met |
| Cluster power at the workload | not above release 1.0 | 179.12 mW (tp-so4) | 178.06 mW (tp-so8) | 178.09 mW (tp-so12) | 178.56 mW (tp-so15) | met |
| ECO logic cells added, repeaters and delay cells included | at most 80 (release 1.2) | - | - | 71 by the ECO's report, 71 cells_added by sign-off's frozen check, 8.50 um2 (tp-so12) | - (laid out from RTL) | met in release 1.2; no ECO in release 1.3 |
| Start cells moved or removed by the ECO | none (release 1.2) | - | - | 0 moved, 0 removed, 0 resized; 118 fill cells removed under new cells and 149 of the ECO's prefix added (tp-so12) | - | met in release 1.2; no ECO in release 1.3 |
| Slice setup, clk_sf 1.0 ns, slow corner | 0 ps | +7.8 ps (func), +40.1 ps (sf_off) (sl-so3) | same (sl-so6) | same (sl-so8) | same (sl-so11) | met |
| Slice hold, fast corner | 0 ps | +14.9 ps (sl-so3) | same (sl-so6) | same (sl-so8) | same (sl-so11) | met |
| Slice clock-pin slew (typical) | 60 ps | 32.4 ps (sl-so3) | same (sl-so6) | same (sl-so8) | same (sl-so11) | met |
| Slice static IR (share of 3%) | 0.4% | VDD_SF 0.165%, VSS 0.179% (sl-so3) | same (sl-so6) | same (sl-so8) | same (sl-so11) | met |
| Top setup, slow corner | 0 ps | +7.8 ps (func), +10.2 ps (sf_off) (tp-so4) | +51.2 ps (func), +52.1 ps (sf_off) (tp-so8) | +49.2 ps (func), +48.4 ps (sf_off) (tp-so12) | +17.9 ps (tp-so15) | met |
| Top hold, fast corner | 0 ps | +8.9 ps (func and shift), +10.6 ps (sf_off) (tp-so4) | +11.6 ps (func and shift), +12.2 ps (sf_off) (tp-so8) | +11.7 ps (func and shift), +12.1 ps (sf_off) (tp-so12) | +11.6 ps (func), +13.7 ps (sf_off) (tp-so15) | met |
| Flat timing across the levels | 0 ps | setup +17.0 ps, hold +5.8 ps (ck-3) | setup +28.5 ps, hold +8.2 ps (func and shift), +7.9 ps (sf_off) (ck-6) | setup +29.2 ps, hold +7.8 ps (func and shift), +7.0 ps (sf_off) (ck-10) | setup +10.4 ps (func), +8.6 ps (sf_off), hold +10.7 ps (func), +10.8 ps (shift), +13.7 ps (sf_off) (ck-11) | met |
| Clock-tree slew, every pin, every corner and mode | 90 ps | slice 63.3 ps, top 80.3 ps, slow (ck-3) | slice 63.3 ps, top 84.8 ps, slow (ck-6) | slice 63.3 ps, top 84.8 ps, slow (ck-10) | slice 63.3 ps, top 85.1 ps, slow (ck-11) | met |
| Top static IR per rail (share of 3%) | 2.0% | VDD 1.02%, VDD_SF 1.49%, VSS 1.17% (tp-so4) | VDD 0.92%, VDD_SF 1.49%, VSS 1.17% (tp-so8); at 1.25x with the slice 1.15%, 2.07%, 1.68% of 3% (hand-off of e6dad9b) | VDD 0.92%, VDD_SF 1.49%, VSS 1.17% (tp-so12) | VDD 1.22%, VDD_SF 1.49%, VSS 1.17% (tp-so15); at 1.25x with the slice 1.52%, 2.07%, 1.68% of 3% (hand-off of 8ca7226) | met |
| Sweep power against the workload | below | cluster 99.54 mW against 179.12 mW (ck-3) | cluster 99.56 mW against 178.06 mW (ck-6) | cluster 99.57 mW against 178.09 mW (ck-10) | cluster 99.53 mW against 178.56 mW (ck-11) | met |
| Cluster cells as placed | about 208,000 with 64 macros at the planned 4 ways | 204,873 placed (8 x 22,547 + 24,497), 239,834 routed, 80 macros (5 ways by the WAYS rule of specification section 4.2) | 204,753 placed (8 x 22,547 + 24,377), 234,689 routed, 80 macros (ck-6) | 204,824 placed (8 x 22,547 + 24,448 with the ECO's 71), 80 macros (ck-10) | 204,221 placed (8 x 22,547 + 23,845), 233,699 routed, 80 macros (ck-11) | placed count 1.8% below 208,000 |
| Slice outline | 1.5:1, 56% +-2 after routing, die at most 21,550 um2 | 178.2 x 120.4 um (21,459 um2), 57.1% (sl-so3, ck-3) | same (sl-so6, ck-6) | same (sl-so8) | same (sl-so11) | met |
| Slice cells | estimate 24,000 (specification, section 3.1); sign-off's ceiling 48,000, twice the estimate, with synthesized logic at most 1.5 times the ceiling | 20,919 logic synthesized, 22,547 placed (6.1% under the estimate), 25,840 routed (sl-so3) | same (sl-so6) | same (sl-so8) | same (sl-so11) | under the ceiling |
| Top cells, own logic | estimate 16,000 (specification, section 3.1); sign-off's ceiling 32,000, twice the estimate, with synthesized logic at most 1.5 times the ceiling | 18,396 logic synthesized, 24,497 placed (53.1% over the estimate), 33,114 routed (tp-so4) | 18,396 logic synthesized, 24,377 placed (52.4% over the estimate), 27,969 routed (tp-so8) | 18,445 logic synthesized from the patched RTL, 24,448 placed (52.8% over the estimate), 28,040 routed (tp-so12) | 18,330 logic synthesized, 23,845 placed (49.0% over the estimate), 26,979 routed (tp-so15) | under the ceiling, over the estimate |
| Channels between slices | at most 10 um | 7.99, 8.42 and 7.99 um (tp-so4) | same (tp-so8) | same (tp-so12) | same (tp-so15) | met |
| SLVT share | at most 35% | slice 2.6%, top 4.6%, cluster 2.8% (ck-3) | slice 2.6%, top 2.5%, cluster 2.5% (ck-6) | slice 2.6%, top 2.5%, cluster 2.5% (ck-10) | slice 2.6%, top 3.9%, cluster 2.7% (ck-11) | met |
| Mutants caught (all, control) | 85%, 70% | slice 96.7%, 100%; top 93.3%, 100% | same (RTL unchanged; sl-so6, tp-so8) | ECO top 93.3%, 100%, both mutants drawn in the new logic caught (tp-so12) | top 93.3%, 100% (tp-so15); slice as before (sl-so11) | met |
| Coverage, lines and branches | 90% | 100%, 100% at both levels | same (sl-so6, tp-so8) | 100%, 100% (tp-so12) | 100%, 100% (sl-so11, tp-so15) | met |
| Macro power against the rule | within 5% of 0.3 + 3.7d mW | +1.1% at d = 0.291 (ck-3) | +1.1% at d = 0.291 (ck-6) | +1.1% at d = 0.291 (ck-9) | +1.1% at d = 0.291 (ck-11) | met |
| Router violations | none | 0 at both levels | 0 at both levels | 0 at both levels and on the ECO top | 0 at both levels | met |
| Scan shift, every chain | pattern through | 10 chains, longest 7,504 flops (ck-3) | 10 chains, longest 7,504 flops (ck-6) | 10 chains, chain 8 7,057 and chain 9 256 flops after the ECO, longest 7,504 (ck-10) | 10 chains, chain 8 7,063 and chain 9 255 flops, longest 7,504 (ck-11) | met |
| Four-state after reset | no unknown control output | known at 14,118 samples (top), 1,407 (slice) (ck-3) | known at 14,118 samples (top), 1,407 (slice) (ck-6) | known at 14,118 samples (top) (ck-10) | known at 14,118 samples (top), 1,407 (slice) (ck-11) | met |
| Gate-level power cycle | no unknown top flop or port | 7,310 top registers known, 16 of 16 lookups miss after the sweep (ck-3) | 7,310 top registers known, 16 of 16 lookups miss (ck-6) | 7,317 top registers known, 16 of 16 lookups miss (ck-10) | 7,322 top registers known, 16 of 16 lookups miss (ck-11) | met |
| UPF names against the final netlists | every name found | 170 commands (top), 12 (slice) (ck-3) | 170 commands (top), 12 (slice) (ck-6) | 170 commands (top) (ck-10) | 170 commands (top), 12 (slice) (ck-11) | met |
| CI, `.ci/run` in a fresh clone | passes, about 20 minutes | 10 of 10 steps in 830 s at 8 threads (2d78bc0) | 10 of 10 steps in 1,317 s at 6 threads beside the release run, fresh clone of e6dad9b | 13 of 13 steps in 13.7 minutes (824 s) at 8 threads alone, fresh clone of ae41d8b with an empty HOME | 11 of 11 steps in 1,027 s at 8 threads beside a layout run, fresh clone of 0f223a9 (main's code) with an empty HOME | met |

Figures that touch the SRAM macros rest on their typical-only timing view and
their abstract power view, and are estimates. The project's own checks are
listed in [checks](checks), each with a bad input under tests/cases that
makes it fail.

The items below stay open or were not judged, each with its reason.

- Sign-off does not judge UPF, and no installed tool reads it (OpenROAD's
  reader stops at the standard's supply commands). The project's names
  check stands in; this is the `tool:` row in signoff/pending.
- Sign-off's DRC reads a fifth of each die's 10 um windows in a run. With
  further draws on the release 1.0 GDS, all passing, the deck read 159 of
  the slice's 234 windows (23 runs) and 1,607 of the top's 2,175 (10 runs),
  as runs/README.rst lists. The release 1.1 slice is the same layout; on
  the release 1.1 top the release run's draw and six more read 1,342 of
  the 2,175 windows (61.7%), all passing. On the release 1.2 ECO top,
  tp-so10 and tp-so12 (which drew the same windows) and sixteen draws
  (seeds 17 to 32, on the GDS of earlier builds of the same DEF) read
  1,907 of its 2,175 windows (87.7%), all passing. On the release 1.2
  slice, whose DEF is release 1.0's, sl-so8 and eight further draws (seeds
  27 to 34) read 125 of its 234 windows, all passing; the folders of the
  release 1.0 draws were not kept, so the union with their 159 windows
  was not counted. On release 1.3's top, rebuilt as tp-rt14 with the
  release's cell counts and flat timing, the default draw and draws with
  seeds 33 to 38 read 1,354 of its 2,175 windows (62.3%), all passing
  (runs/tp-rt14.rst). The other windows were not checked by the deck.
  The router's own check, which covers each whole die, found no violation
  at either level.
- Equivalence of the placed slice with its RTL ended INCONCLUSIVE after the
  request queues grew to five entries, because synthesis drops registers that
  are constant from reset on. CI proves the placed netlist against the
  synthesized one register by register. Sign-off proves the final netlist
  against the synthesized one and against the RTL, where one of 23,448
  compare points of the slice rests on 20,000 random cycles instead of a
  proof (sl-so3, sl-so5).
- Three mutants are not caught and are listed in section 10.2 of the
  specification: the free flag one cycle late (its timing is free, so it is
  equivalent at the ports), bit 27 of the merge counter and a reset term of
  the router's credits (neither reachable by any test).
- The slice is planned at 57% utilization, within the two points allowed,
  because 56% of its routed area would break the die goal.
- The top carries 1,645 hold cells after routing in release 1.1 and
  1,543 in release 1.3 (44 on scan inputs), HB delay cells of any name
  included (7,357 in release 1.0).
  Traced to their paths on the layout of tp-so5, most sit on paths from the
  slices into the response buffers, whose setup is the top's tightest, and
  on paths behind clock gates; see runs/tp-an1.rst and runs/tp-rt5.rst. The
  chains cross between gated sub-trees at a few links, which carry the
  remaining 46 hold cells on scan inputs. A lockup latch at those
  crossings would replace them, but the chains hold no latch, and the
  equivalence and structure checks have not been tried with one.
- The top's cell area lies 2.0 um2 under its goal of 4,800 um2 (tp-so8),
  the ECO top's 3.5 um2 under its 4,810 um2 (tp-so12), and release 1.3's
  52.6 um2 under the same 4,810 um2 (tp-so15).
- Release 1.3's top reads +17.9 ps of setup (+51.2 ps in release 1.1),
  its worst path from rst_sf_n to the reset-gated `fab0_rsp_valid`, and
  flat timing's setup is +8.6 ps in sf_off.
- The first release 1.3 layout (tp-so13) showed two V0.M1.AUX.3 markers
  where the router's M1 beside a via's enclosure widens M1 around a cell's
  V0 (runs/tp-rt10.rst). The top's signals route on M1 to M7, and release
  1.3's top, rebuilt as tp-rt14, holds 19,639 M1 wires of the router.
  Seven draws on its GDS found no marker (see the DRC item above), and the
  windows that they did not read may hold some. The router's setting that
  keeps vias inside pins was not tried. Routing from M2, as the slice does
  (tp-rt15), drew no M1 wire and passed every check of the top's sign-off
  but levels, since the slice had not been signed off first in that build
  (tp-so16), but missed the project's flat hold by 7.9 ps at
  `fab3_req_data[58]`, since that tree's top registers arrive 17.8 ps
  after the slices' at the fast corner; it was not adopted
  (runs/tp-rt14.rst).
- The flow reads the port budgets' reference about 20 ps later than
  sign-off at the fast corner on the release 1.3 layout, so the port
  paths keep a margin of 31 ps in the flow; the cause of the gap was not
  traced.
- The snapshot check's hook reads RTL names and runs on the RTL alone.
  With `pwr_sf_ack` high at power-on, which the handshake's rules exclude,
  `pwr_sf_req` stays unknown in the four-state simulation.
- The top's own logic is about 52% over the specification's estimate of
  16,000 cells (24,377 placed in release 1.1, 24,448 with the ECO), while
  the cluster is 1.6% under its 208,000 (204,753 and 204,824 placed); the
  slice is 6.1% under its 24,000. Sign-off's ceilings, twice each
  estimate, are not reached.
- In the ECO top, release 1.1's worst setup path (from `fab2_req_valid`)
  reads 3.7 ps less and the flat hold paths from the fabric inputs up to
  0.9 ps less, with unchanged cells and wires: the port budgets count from
  the clk_sf register nearest to the tree's mean arrival, which the seven
  new clock sinks moved by 0.27 ps and from one register to another
  (runs/tp-eco2.rst).
- Sign-off's frozen check takes neither new cells nor fill as changes to
  the start, and fails an exception that matches no change, so its except
  list names the seven new clock sinks alone; the fill removed and added
  by the ECO is counted in the ECO's own report.
- One mutant of the override, found in a draw on the first form of the
  patch, survives and is equivalent at the ports: with the OFF compare's
  low bit held at 1, port 3 no longer overrides LOCKED answers, and a
  slice's LOCKED answer to a LOOKUP already carries 0xF.
- The synchroniser's clear by rst_sf_n cannot be seen at the ports (the
  flag follows the mode within 2 cycles and no response leaves during the
  reset or the sweep), so no bench test fails without it; sign-off's
  crossings check proves the structure.
- The ECO's repair is timed on the flow's extraction and acts on new nets
  alone. The release flow's untimed midway slew buffering and its port
  paths read against the late reference stay as listed below for release
  1.1's own stages.
- The flow's own hold repair adds cells to paths already above its margin:
  at the fast corner alone it buffered 223 port paths up to a worst slack
  of 21.5 ps where 5 endpoints were under 7 ps, and kept inserting cells
  while its own table showed a worst slack of 13.1 ps and then 18.5 ps
  (runs/tp-rt9.rst). The router's help names options that keep nothing in
  hand at ends meeting the margin (tools/README.rst); they were not tried.
  The port paths are therefore repaired by a script of the project's own;
  the cells of the other repairs were not traced one by one, and some of
  them may be such padding.
- Only the ECO's shift pass times the fast corner alone. The stages before
  it, and the functional ECO passes, load both corners, so they read the
  port paths against a reference register 23.6 ps late at the fast corner;
  the shift pass, which checks the same port budgets, repairs them last.
- The ECO puts a buffer midway on each net over its slew limit without
  timing it; in run tp-rt8 this took setup from -1.6 ps to -51.2 ps over
  two rounds. Release 1.1 is not exposed to it (setup +21.3 ps after the
  ECO), but the step stays a risk for other layouts.
- The slice's early input budgets stay at 0 ps. On the layout of tp-rt6 the
  earliest arrival at a slice input lay 25.4 ps (requests), 36.2 ps
  (credits), 37.3 ps (victim acknowledges) and 94.9 ps (slice_rst_n) after
  the slice's mean register arrival at the fast corner. With the 30 ps kept
  for the difference between a block alone and in the flat timing, only
  slice_rst_n would gain a budget, so the slice's port hold cells stay and
  the slice was not built again.
- The flow's clock-driver step after the tree finds no pin in release 1.1
  either, since no clock pin is over the flow's 60 ps aim on placement
  estimates. The ECO's step, which reads the timer's slew violators on
  extracted wires, strengthened one driver; the top's worst clock-path slew
  is 84.8 ps at sign-off against 90 ps (ck-6).
- Every figure that touches the SRAM macros is an estimate, as said above.

## Release 1.1

Release 1.1 is commit e6dad9b. It was built by one call, `make signoff
THREADS=4 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release`, in a clean clone
with an empty build folder, as release 1.0 was, in 63 minutes (3,799 s):
the slice (sl-so6, SIGNOFF PASS), the top (tp-so8, SIGNOFF PASS, record
27 of 27 and goals 5 of 5) and the project's checks (ck-6, all passed),
and the call ended with status 0. The main figures were recorded from run
tp-so7 before the release with `signoff run --record`; the release's
layouts equal tp-so7's (the same DEF at both levels), and its sign-off
figures equal tp-so7's. `make handoff` in the same build then wrote 53
files with their manifest, which reads PASS for both sign-offs. Against
release 1.0 the top moved its clock port to the centre of the south edge,
built its tree from LVT buffers, stitched both chains again in the order
of the tree, kept the HB delay cells for hold repair alone at a margin of
7 ps, buffers only long scan links after the restitch, and repairs its
port paths last at the fast corner alone, each with delay cells of its
own, to a margin of 13 ps. The records runs/tp-an1.rst, tp-rt5.rst to
tp-rt9.rst, tp-so5.rst, tp-so7.rst and tp-so8.rst give the reasons and the
runs that failed on the way.

The first candidate, commit deecb80, was built by the same call in 65
minutes: the slice (sl-so5) and the top (tp-so6) gave SIGNOFF PASS, and
the project's checks (ck-4) failed on flat timing alone, by 0.2 ps on the
path from `scan_in[8]`, so the call ended with status 2 (runs/tp-so6.rst).
Its ECO had read the port paths with both corners loaded
(runs/tp-rt9.rst).

## Release 1.0

Release 1.0 is commit 4ce009e. It was built and signed off by one call, `make
signoff THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release`, in a clean
clone with an empty build folder: synthesis and layout of the slice at four
threads, its sign-off (sl-so3), the top's synthesis on the slice's views and
its layout, its sign-off (tp-so4), then the project's checks on both final
netlists (ck-3), in 78 minutes. Sign-off ran with its release bars, under
which every check runs, no item may be open and the main figures must lie
within 2% of runs/signoff.csv; both levels gave SIGNOFF PASS. `make
handoff` in the same build then wrote 53 files with their manifest, 17 of
them marked as estimates because they rest on the SRAM macro's typical-only
views, and its IR summary gives 1.28%, 2.07% and 1.68% on VDD, VDD_SF and
VSS at 1.25 times the workload, summed over both levels, against 3%. The
release 1.0 column of the table above comes from that call. The commit
still builds release 1.0 as it was.

## Building

The flow needs the machine's installed tools: synthesis, place and route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, rumur for the protocol models, and the `signoff` command, which
is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks; this is the test command |
| `make slice` | the slice from RTL to GDS and its abstract views |
| `make signoff` | the patched testbench copy, the slice to GDS and its sign-off, then the top's, then the floorplan checks of both placed levels and the project's own checks, one after another (`SIGNOFF_FLAGS=--release` for a release, `SIGNOFF_THREADS` for sign-off's threads apart from the layout's `THREADS`) |
| `make model` | the two protocol models (about six minutes) |
| `make checks` | the project's own checks on the final netlists |
| `make pictures` | the layout pictures under runs/ |
| `make handoff` | the hand-off views of both levels, after `make signoff`, in `build/handoff` |
| `make bench-sources` | the testbench copy with the patches of `tb/patches` applied, in `build/bench` |

`make ci` makes the patched testbench copy, then runs the sign-off's
lock, design, bench, coverage and mutants checks on the sources of both
levels, the slice through global placement with its floorplan check and
its bad inputs, equivalence and early sign-off, the top's early sign-off
on its own synthesis, and the project's checks that need no layout, the
isolation runs with and without the broadcast flag and the snapshot check
among them. These run in four groups side by side, which share `THREADS`
(8 in CI) between them.

CI time: 13.8 minutes (830 s) for `.ci/run` in a fresh clone of 2d78bc0 at
`THREADS=8` with an empty HOME, with 10 steps passed and none failed (843 s
for 82ead46 before it). The
top's sign-off on the sources, whose mutants check is the longest step, sets
the time. At `THREADS=6`, beside the top's sign-off on the same machine, it
took 22.4 minutes (1,342 s). A fresh clone of 4ce009e, with an empty HOME at
`THREADS=6` beside the release run, passed 10 of 10 steps in 20.0 minutes
(1,199 s). A fresh clone of deecb80 (the first release 1.1 candidate),
with an empty HOME at `THREADS=6` and a lower priority beside that release
run, passed 10 of 10 steps in 22.0 minutes (1,322 s), and a fresh clone of
e6dad9b (release 1.1) in the same way in 22.0 minutes (1,317 s). With the
release 1.2 group, which applies the patches and runs the ECO top's bench,
coverage and mutants beside the other sign-off runs on the sources, a
fresh clone of 004e1da at `THREADS=6` with an empty HOME and a lower
priority beside the release 1.2 run passed 13 of 13 steps in 28.6 minutes
(1,714 s); the top's and the ECO top's source sign-offs, at two threads
each, set the time (1,714 s and 1,702 s). Timed alone, after the release
1.2 run, a fresh clone of ae41d8b at `THREADS=8` with an empty HOME passed
13 of 13 steps in 13.7 minutes (824 s), the top's sign-off on the sources
(824 s) and the ECO top's (804 s) at three threads each setting the time.
Without the ECO group, a fresh clone of 0f223a9 (main's code) at
`THREADS=8` with an empty HOME, beside a layout of the top at four
threads, passed 11 of 11 steps in 17.1 minutes (1,027 s), the top's
sign-off on the sources setting the time.

`build/` holds every generated file and is never committed.

## Hand-off

`make handoff`, run after `make signoff` in the same build, gathers the
views that chip integration takes in `build/handoff` (`HANDOFF=DIR` moves
it): GDS with the slices merged into the top, LEF, Liberty at the slow,
typical and fast corners, netlists with and without supply pins, SPEF at
each corner, the constraints of each mode and corner with their port delays
resolved to numbers, the UPF, the pin order and the IR reports of every
rail. `MANIFEST.tsv` lists each file with its size, SHA-256 and the commit.
The target fails on a missing input and on a file that differs from the one
sign-off judged. Views that rest on the SRAM macro's typical-only timing or
abstract power are marked as estimates. The [integration notes](doc/integration.rst)
describe the views and how the constraints' numbers are derived.
