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
The cluster holds 80 macros and about 186,000 cells at synthesis (20,921 per
slice and 18,489 in the top), and 239,834 cells after routing.

![sf_top layout, M2 to M7](runs/sf_top.png)

The design is described in the [ANORTHITE-SF specification](doc/specification.rst),
its ports and registers in the [ANORTHITE-SF interface](doc/interface.rst),
the review of its plan and of the column stage in the [design review](doc/design_review.rst),
and what chip integration needs in the [integration notes](doc/integration.rst).

## Status

Both levels are **signed off** at their targets, and release 1.0 is commit
4ce009e. One `make signoff` in a clean clone of that commit, with an empty
build folder and sign-off's release bars, built both levels from the RTL and
gave SIGNOFF PASS for the slice (sl-so3, 29 checks) and for the top (tp-so4,
30 checks, its levels check on sl-so3 of the same call). The project's own
checks on the final netlists passed in the same call (ck-3), flat timing
across the levels included, and `make handoff` then built the hand-off views
from that build. The netlists and layouts equal those of the earlier runs
sl-so2 and tp-so3, and every figure below was found again. The RTL changed
after its freeze at 0c0ad1c only for the reasons listed in section 10.4 of
the specification (the column stage on the spine and its review).

The table below gives each target against its measured figure, with the
run and commit that produced it. Runs are described in
[runs/README.rst](runs/README.rst), and the sign-off figures of the recorded
runs are kept in [runs/signoff.csv](runs/signoff.csv). The one open item of
sign-off, the power intent that no installed tool reads, stands in
[signoff/pending](signoff/pending) with its cause, and the weaknesses listed
below the table give theirs.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lookups per cycle, four ports | at least 3.96 | 4.000 | tp-so4 bench, 4ce009e | met |
| Uncontended lookup latency | at most 12 cycles | 11 | tp-so4 bench, 4ce009e | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | sl-so3, 4ce009e | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars | tp-so4, 4ce009e | met |
| Slice setup, clk_sf 1.0 ns, slow corner | 0 ps | +7.8 ps (func), +40.1 ps (sf_off) | sl-so3, 4ce009e | met |
| Slice hold, fast corner | 0 ps | +14.9 ps | sl-so3, 4ce009e | met |
| Slice clock-pin slew (typical) | 60 ps | 32.4 ps | sl-so3, 4ce009e | met |
| Slice static IR (share of 3%) | 0.4% | VDD_SF 0.165%, VSS 0.179% | sl-so3, 4ce009e | met |
| Cluster cells as placed | about 208,000 with 64 macros at the planned 4 ways (5 taken by the WAYS rule of specification section 4.2) | 185,748 logic cells synthesized, 239,834 after routing, 80 macros | tp-so4, ck-3 | sized by the WAYS rule; 15% above 208,000 after routing |
| Slice outline | 1.5:1, 56% +-2 after routing, die at most 21,550 um2 | 178.2 x 120.4 um (21,459 um2), 57.1% after routing | sl-so3, 4ce009e; ck-3 | met |
| Slice cells | plan of 48,000 in the limits (twice the 24,000 estimate), synthesized logic at most 1.5 times the plan | 20,919 logic cells synthesized (20,921 in all), 22,547 at placement and 25,840 after routing, taps left out | sl-so3, 4ce009e | met |
| Top setup, slow corner | 0 ps | +7.8 ps (func), +10.2 ps (sf_off) | tp-so4, 4ce009e | met |
| Top hold, fast corner | 0 ps | +8.9 ps | tp-so4, 4ce009e | met |
| Flat timing across the levels | 0 ps | setup +17.0 ps, hold +5.8 ps | ck-3, 4ce009e | met |
| Clock-tree slew, every pin, every corner and mode | 90 ps | slice 63.3 ps, top 80.3 ps (slow) | ck-3, 4ce009e | met |
| Top static IR per rail (share of 3%) | 2.0% | VDD 1.02%, VDD_SF 1.49%, VSS 1.17%; at 1.25x with the slice's share 1.28%, 2.07%, 1.68% of 3% | tp-so4, 4ce009e; hand-off IR summary | met |
| Sweep power against the workload | below | slice 12.30 mW against 20.01 mW, cluster 99.54 mW against 179.12 mW | ck-3, 4ce009e | met |
| Top cells, own logic | plan of 32,000 in the limits (twice the 16,000 estimate), synthesized logic at most 1.5 times the plan | 18,396 logic cells synthesized (18,489 in all), 24,497 at placement and 33,114 after routing, taps left out | tp-so4, 4ce009e | met |
| Channels between slices | at most 10 um | 7.99, 8.42 and 7.99 um | tp-so4, 4ce009e | met |
| SLVT share | at most 35% | slice 2.6%, top 4.6%, cluster 2.8% | ck-3, 4ce009e | met |
| Mutants caught (all, control) | 85%, 70% | slice 96.7%, 100%; top 93.3%, 100% | sl-so3, tp-so4 | met |
| Coverage, lines and branches | 90% | 100%, 100% at both levels | sl-so3, tp-so4 | met |
| Macro power against the rule | within 5% of 0.3 + 3.7d mW | 1.392 mW against 1.377 mW (+1.1%) at d = 0.291 | ck-3, 4ce009e | met |
| Router violations | none | 0 at both levels | sl-so3, tp-so4 | met |
| Scan shift, every chain | pattern through | 10 chains, longest 7,504 flops | ck-3, 4ce009e | met |
| Four-state after reset | no unknown control output | known at 14,118 samples (top), 1,407 (slice) | ck-3, 4ce009e | met |
| Gate-level power cycle | no unknown top flop or port | 7,310 top registers known, 16 of 16 lookups miss after the sweep | ck-3, 4ce009e | met |
| UPF names against the final netlists | every name found | 170 commands (top), 12 (slice) | ck-3, 4ce009e | met |
| CI, `.ci/run` in a fresh clone | passes, about 20 minutes | 10 of 10 steps in 830 s at 8 threads (2d78bc0); 1,199 s at 6 threads beside the release run (4ce009e) | 2d78bc0, 4ce009e | met |

Figures that touch the SRAM macros rest on their typical-only timing view and
their abstract power view, and are estimates. The project's own checks are
listed in [checks](checks), each with a bad input under tests/cases that
makes it fail.

The items below stay open or were not judged, each with its reason.

- Sign-off does not judge UPF, and no installed tool reads it (OpenROAD's
  reader stops at the standard's supply commands). The project's names
  check stands in; this is the `tool:` row in signoff/pending.
- Sign-off's DRC reads a fifth of each die's 10 um windows in a run. With
  further draws on the release GDS, all passing, the deck read 159 of the
  slice's 234 windows (23 runs) and 1,607 of the top's 2,175 (10 runs), as
  runs/README.rst lists; the other windows were not checked by the deck.
  The router's own check, which covers each whole die, found no violation
  at either level.
- Equivalence of the placed slice with its RTL ended INCONCLUSIVE after the
  request queues grew to five entries, because synthesis drops registers that
  are constant from reset on. CI proves the placed netlist against the
  synthesized one register by register. Sign-off proves the final netlist
  against the synthesized one and against the RTL, where one of 23,448
  compare points of the slice rests on 20,000 random cycles instead of a
  proof (sl-so3).
- Three mutants are not caught and are listed in section 10.2 of the
  specification: the free flag one cycle late (its timing is free, so it is
  equivalent at the ports), bit 27 of the merge counter and a reset term of
  the router's credits (neither reachable by any test).
- The slice is planned at 57% utilization, within the two points allowed,
  because 56% of its routed area would break the die goal.
- The top carries 7,357 hold cells after routing, 4,109 of them on scan
  shift paths (tp-so4); shift paths are repaired with the functional ones.
- The flow's clock-driver step after the tree found no pin in the final run:
  on placement estimates no clock pin was over the flow's 60 ps aim (worst
  58.0 ps, read again on the tree stage's database of tp-so4). Routed wires
  raise the clock slews (80.3 ps at worst at sign-off, against 90 ps), and
  the ECO's step, which reads the timer's list of slew violators on
  extracted wires, does that work. The tree-stage step stays as a guard.
- Every figure that touches the SRAM macros is an estimate, as said above.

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
VSS at 1.25 times the workload, summed over both levels, against 3%. Every
figure in the table above comes from that call, CI's time aside. The open
items are those listed above and in signoff/pending. The repository marks
the commit with the tag `release-1.0`.

The layouts are those of the earlier release runs sl-so2 and tp-so3 (commit
62cae74 with the feed points of 934e490), which were signed off step by step
in a clone whose flow changed between the slice and the top; the single
call above replaces them as the release's sign-off.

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
| `make signoff` | the slice to GDS and its sign-off, then the top's, then the project's own checks, one after another (`SIGNOFF_FLAGS=--release` for a release, `SIGNOFF_THREADS` for sign-off's threads apart from the layout's `THREADS`) |
| `make model` | the two protocol models (about six minutes) |
| `make checks` | the project's own checks on the final netlists |
| `make pictures` | the layout pictures under runs/ |
| `make handoff` | the hand-off views of both levels, after `make signoff` |

`make ci` runs the sign-off's lock, design, bench, coverage and mutants
checks on the sources of both levels, the slice through global placement with
its floorplan check, equivalence and early sign-off, the top's early sign-off
on its own synthesis, and the project's checks that need no layout. These run
in four groups side by side, which share `THREADS` (8 in CI) between them.

CI time: 13.8 minutes (830 s) for `.ci/run` in a fresh clone of 2d78bc0 at
`THREADS=8` with an empty HOME, with 10 steps passed and none failed (843 s
for 82ead46 before it). The
top's sign-off on the sources, whose mutants check is the longest step, sets
the time. At `THREADS=6`, beside the top's sign-off on the same machine, it
took 22.4 minutes (1,342 s). A fresh clone of 4ce009e, with an empty HOME at
`THREADS=6` beside the release run, passed 10 of 10 steps in 20.0 minutes
(1,199 s).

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
