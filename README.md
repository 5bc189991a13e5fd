# ANORTHITE-SF

ANORTHITE-SF is the snoop filter of an HPC accelerator node. It records which
4 KB regions the node's compute tiles hold from streamed fills, with a bitmap
of 32 sectors per region and a 4-bit holder-group mask, so that host snoops
reach only the tiles that may hold data. Adjacent regions merge when a set is
full, and a victim that cannot merge leaves by back-invalidation and stays
visible to lookups until the node acknowledges it.

It is built in ASAP7 at 1.0 GHz as two levels: `sf_slice`, a hardened slice
with two banks of five 256x64 SRAM macros, placed eight times on the switched
rail VDD_SF, and `sf_top`, which holds the fabric router, the response
crossbar, the back-invalidation merge, the power controller, the AHB-Lite
registers and the clamps on the always-on rail VDD. The cluster holds 80
macros and about 175,000 cells at synthesis (20,091 per slice and 14,668 in
the top).

![sf_top layout, M2 to M7](runs/sf_top.png)

The design is described in the [ANORTHITE-SF specification](doc/specification.rst),
its ports and registers in the [ANORTHITE-SF interface](doc/interface.rst),
the review of its plan in the [design review](doc/design_review.rst), and
what chip integration needs in the [integration notes](doc/integration.rst).

## Status

The slice is **signed off**: its whole sign-off run from a clean clone
(sl-so2, commit e1ec6fc) gave SIGNOFF PASS with 28 checks, at an outline of
178.2 x 120.4 um and 57.1% utilization. The top's layout on the column stage
(commit 62cae74) passes slack in every mode and corner (setup +7.8 ps, hold
+8.9 ps), electrical, clocks, LVS and equivalence in its whole sign-off run
tp-so2, whose remaining checks are still running, so the design is not yet
marked signed off here. The project's own checks on the final netlists pass
(ck-2), flat timing included (setup +17.0 ps, hold +5.8 ps). The table below
still gives the figures of the earlier runs where it names them.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lookups per cycle, four ports | at least 3.96 | 4.000 | bench workload, d7b2d03 | met |
| Uncontended lookup latency | at most 12 cycles | 10 | bench workload, d7b2d03 | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sl-so1, d7b2d03 | met |
| Top sign-off | SIGNOFF PASS | 27 checks pass; slack open; levels read before the slice's run ended, passes alone | tp-rt3 section 6, d7b2d03 | open |
| Slice setup, clk_sf 1.0 ns, slow corner | 0 ps | +41.1 ps | sl-so1 | met |
| Slice hold, fast corner | 0 ps | +8.9 ps | sl-so1 | met |
| Slice clock-pin slew | 60 ps | 32.4 ps | sl-so1 | met |
| Slice static IR (share of 3%) | 0.4% | 0.288% | sl-so1 | met |
| Slice outline | about 1.5:1 at 56% | 174.5 x 117.7 um, 1.49:1; 59.0% after routing | sl-so1, own check | utilization open |
| Slice cells | at most 48,000 | 20,091 synthesized, 26,523 placed | sl-so1 | met |
| Top setup, slow corner | 0 ps | -39.0 ps (func), -38.6 ps (sf_off) | tp-rt3, d7b2d03 | open |
| Top hold, fast corner | 0 ps | +12.5 ps | tp-rt3, 0c0ad1c | met |
| Flat timing across the levels | 0 ps | setup -41.8 ps, hold +8.9 ps | own check on tp-rt3 | open |
| Top static IR per rail (share of 3%) | 2.0% | VDD 1.28%, VDD_SF 1.56%, VSS 1.10% | tp-rt3, d7b2d03 | met |
| Sweep power against the workload | below | 97.9 mW against 175.9 mW (cluster) | own check on tp-rt3 | met |
| Top cells, own logic | at most 32,000 | 14,668 synthesized | tp-rt3 | met |
| Channels between slices | at most 10 um | 8.21 um | tp-rt3 | met |
| SLVT share per level | at most 35% | slice 2.6% | own check on sl-so1 | met |
| Mutants caught (all, control) | 85%, 70% | top 93.3%, 100%; slice 93.3%, 95% | d7b2d03 | met |
| Coverage, lines and branches | 90% | 100%, 100% | d7b2d03 | met |
| Macro power against the rule | the rule, 0.3 + 3.7d mW | 1.318 mW against 1.216 mW (+8.5%) | own check on sl-so1 | open |
| Router violations | none | 0 at both levels | sl-so1, tp-rt3 | met |
| Scan shift, every chain | pattern through | 10 chains, longest 6,872 flops | own check on tp-rt3 | met |
| Gate-level power cycle | no unknown top flop or port | 5,402 top registers known, 16 of 16 lookups miss after the sweep | own check on tp-rt3 | met |

Figures that touch the SRAM macros rest on their typical-only timing view and
their abstract power view, and are estimates. The project's own checks are
listed in [checks](checks), each with a bad input under tests/cases that
makes it fail.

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

CI time: 16.9 minutes (1,011 s) for `.ci/run` in a fresh clone at
`THREADS=6` on a shared machine, with 10 steps passed and none failed. The
top's sign-off on the sources is the longest group, and its mutants check
alone took 1,008 s.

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
