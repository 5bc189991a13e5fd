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
slice and 18,497 in the top), and 239,834 cells after routing.

![sf_top layout, M2 to M7](runs/sf_top.png)

The design is described in the [ANORTHITE-SF specification](doc/specification.rst),
its ports and registers in the [ANORTHITE-SF interface](doc/interface.rst),
the review of its plan and of the column stage in the [design review](doc/design_review.rst),
and what chip integration needs in the [integration notes](doc/integration.rst).

## Status

Both levels are **signed off** at their targets, and release 1.0 is built
from them. The slice's whole sign-off run from a clean clone of main
(sl-so2) gave SIGNOFF PASS with 28 checks, at an outline of 178.2 x 120.4 um
and 57.1% utilization. The top's whole run on the release layout (tp-so3)
gave SIGNOFF PASS with 29 checks, after its first run (tp-so2) had failed
only the IR check on feed points that belonged to the earlier die. The
project's own checks on the final netlists pass (ck-2), flat timing across
the levels included, and the hand-off views were built from the same build.
The RTL changed after its freeze at 0c0ad1c only for the reasons listed in
section 10.4 of the specification (the column stage on the spine and its
review).

The table below gives each target against its measured figure, with the
run and commit that produced it. Runs are described in
[runs/README.rst](runs/README.rst), and the sign-off figures of the recorded
runs are kept in [runs/signoff.csv](runs/signoff.csv). Every open item stands
in [signoff/pending](signoff/pending) with its figure and cause.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lookups per cycle, four ports | at least 3.96 | 4.000 | tp-so3 bench, 62cae74 | met |
| Uncontended lookup latency | at most 12 cycles | 11 | tp-so3 bench, 62cae74 | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sl-so2, e1ec6fc | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (tp-so2 before it: IR not run on stale feed points) | tp-so3, 62cae74 with the feed points of 934e490 | met |
| Slice setup, clk_sf 1.0 ns, slow corner | 0 ps | +7.8 ps | sl-so2 | met |
| Slice hold, fast corner | 0 ps | +14.9 ps | sl-so2 | met |
| Slice clock-pin slew (typical) | 60 ps | 32.4 ps | sl-so2 | met |
| Slice static IR (share of 3%) | 0.4% | 0.179% | sl-so2 | met |
| Slice outline | 1.5:1, 56% +-2 after routing, die at most 21,550 um2 | 178.2 x 120.4 um (21,459 um2), 57.1% after routing | sl-so2, ck-2 | met |
| Slice cells | at most 48,000 | 20,921 synthesized, 25,840 placed (planned 24,000) | sl-so2 | met |
| Top setup, slow corner | 0 ps | +7.8 ps (func), +10.2 ps (sf_off) | tp-so3 | met |
| Top hold, fast corner | 0 ps | +8.9 ps | tp-so3 | met |
| Flat timing across the levels | 0 ps | setup +17.0 ps, hold +5.8 ps | ck-2 on sl-so2, tp-so2 | met |
| Clock-tree slew, every pin, every corner and mode | 90 ps | slice 63.3 ps, top 80.3 ps (slow) | ck-2 | met |
| Top static IR per rail (share of 3%) | 2.0% | VDD 1.02%, VDD_SF 1.49%, VSS 1.17%; at 1.25x with the slice's share 1.28%, 2.07%, 1.68% of 3% | tp-so3 | met |
| Sweep power against the workload | below | slice 12.30 mW against 20.01 mW; top passes, but its cluster figure counts the slices twice | ck-2 | met, top figure open |
| Top cells, own logic | at most 32,000 | 18,497 synthesized (planned 16,000), 33,114 after routing | tp-so2, ck-2 | met |
| Channels between slices | at most 10 um | 7.99, 8.42 and 7.99 um | tp-so2 | met |
| SLVT share | at most 35% | slice 2.6%, top 4.6%, cluster 2.8% | ck-2 | met |
| Mutants caught (all, control) | 85%, 70% | slice 96.7%, 100%; top 93.3%, 100% | sl-so2, tp-so3 | met |
| Coverage, lines and branches | 90% | 100%, 100% at both levels | sl-so2, tp-so3 | met |
| Macro power against the rule | within 5% of 0.3 + 3.7d mW | 1.392 mW against 1.377 mW (+1.1%) at d = 0.291 | ck-2 on sl-so2 | met |
| Router violations | none | 0 at both levels | sl-so2, tp-so3 | met |
| Scan shift, every chain | pattern through | 10 chains, longest 7,504 flops | ck-2 | met |
| Four-state after reset | no unknown control output | known at 14,118 samples (top), 1,407 (slice) | ck-2 | met |
| Gate-level power cycle | no unknown top flop or port | 7,310 top registers known, 16 of 16 lookups miss after the sweep | ck-2 | met |
| UPF names against the final netlists | every name found | 170 commands (top), 12 (slice) | ck-2 | met |
| CI, `.ci/run` in a fresh clone | passes, about 20 minutes | 10 of 10 steps in 843 s at 8 threads | 82ead46 | met |

Figures that touch the SRAM macros rest on their typical-only timing view and
their abstract power view, and are estimates. The project's own checks are
listed in [checks](checks), each with a bad input under tests/cases that
makes it fail. No installed tool reads UPF, so sign-off does not judge the
power intent; the project's names check stands in (the `tool:` row in
signoff/pending).

The items below stay open or were not judged, each with its reason.

- No installed tool reads UPF, so sign-off does not judge the power intent.
  The project's names check stands in (the `tool:` row in signoff/pending).
- Equivalence of the placed slice with its RTL ended INCONCLUSIVE after the
  request queues grew to five entries, because synthesis drops registers that
  are constant from reset on. CI proves the placed netlist against the
  synthesized one register by register, and sign-off's equivalence check
  proves the synthesized netlist against the RTL.
- Three mutants are not caught and are listed in section 10.2 of the
  specification: the free flag one cycle late (its timing is free, so it is
  equivalent at the ports), bit 27 of the merge counter and a reset term of
  the router's credits (neither reachable by any test).
- The slice is planned at 57% utilization, within the two points allowed,
  because 56% of its routed area would break the die goal.
- The top's sweep-window check passes, but its cluster figure adds the
  slices' power a second time (339 mW where the top's sign-off counts
  179 mW with the slices), since sign-off now counts each slice with its
  own run's power.
- The flow's clock-driver step after the tree found no pin in the final run
  and left the gated sub-trees to the ECO's step, which reads the timer's
  list of slew violators.
- Every figure that touches the SRAM macros is an estimate, as said above.

## Release 1.0

Release 1.0 is commit 62cae74, signed off by the runs sl-so2 and tp-so3 and
the project's checks ck-2, with the top's IR feed points of commit 934e490
(a generated file that the first top run had left stale). These ran by
`make` in a clean clone of main: `make signoff SIGNOFF_FLAGS=--record`
built and signed off the slice at e1ec6fc, whose slice files equal those of
62cae74. The top's flow changed after that clone was made, so the top was
built there at 62cae74 (`make gds-top`) with the slice's views marked as
made, signed off (`make signoff-top SIGNOFF_FLAGS=--record`, tp-so2, then
tp-so3 on the regenerated feed points), and `make checks` and `make
handoff` followed in the same build. The hand-off holds 53 files, 17 of
them marked as estimates because they rest on the SRAM macro's typical-only
views, and its IR summary gives 1.28%, 2.07% and 1.68% on VDD, VDD_SF and
VSS at 1.25 times the workload, summed over both levels, against 3%. The
recorded figures of the runs are in runs/signoff.csv, and the open items are
those listed above and in signoff/pending.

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
| `make signoff` | the slice to GDS and its sign-off, then the top's, then the project's own checks, one after another |
| `make model` | the two protocol models (about six minutes) |
| `make checks` | the project's own checks on the final netlists |
| `make pictures` | the layout pictures under runs/ |
| `make handoff` | the hand-off views of both levels, after `make signoff` |

`make ci` runs the sign-off's lock, design, bench, coverage and mutants
checks on the sources of both levels, the slice through global placement with
its floorplan check, equivalence and early sign-off, the top's early sign-off
on its own synthesis, and the project's checks that need no layout. These run
in four groups side by side, which share `THREADS` (8 in CI) between them.

CI time: 14.1 minutes (843 s) for `.ci/run` in a fresh clone of 82ead46 at
`THREADS=8` with an empty HOME, with 10 steps passed and none failed. The
top's sign-off on the sources, whose mutants check is the longest step, sets
the time. At `THREADS=6`, beside the top's sign-off on the same machine, it
took 22.4 minutes (1,342 s).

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
