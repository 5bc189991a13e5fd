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
macros and about 190,000 cells at synthesis.

![sf_top layout, M2 to M7](runs/sf_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
notes for chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are routed with clean router
DRC, LVS and sign-off timing in all three modes, and the testbench passes;
the open items stand in [signoff/pending](signoff/pending) with their
figures. The table below gives each target against its measured figure, with
the run and commit that produced it. Runs are described in
[runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lookups per cycle, four ports | at least 3.96 | 4.000 | bench workload, 0c0ad1c | met |
| Uncontended lookup latency | at most 12 cycles | 10 | bench workload, 0c0ad1c | met |
| Slice setup, clk_sf 1.0 ns, slow corner | 0 ps | +47.9 ps | sl-rt2, 87dd558 | met |
| Slice hold, fast corner | 0 ps | +9.0 ps | sl-rt2, 87dd558 | met |
| Top setup, slow corner | 0 ps | +0.9 ps | tp-rt2, 7f9945b | met |
| Top hold, fast corner | 0 ps | +8.7 ps | tp-rt2, 7f9945b | met |
| Clock-pin slew at typical (slice) | 60 ps | 28.8 ps | sl-rt2, 87dd558 | met |
| Slice outline | about 1.5:1 at 56% | 1.49:1, 56% planned, 59.3% routed | sl-rt2, 87dd558 | met |
| Channels between slices | at most 10 um | 8.21 um | tp-rt2, 7f9945b | met |
| SLVT share per level | at most 35% | slice 1.9% | own check on sl-rt2 | top not measured |
| Static IR, slice | 0.4% | not measured | | open |
| Static IR, top per rail | 2.0% | 1.55% VDD_SF, 1.40% VSS, 0.36% VDD (estimate at an assumed load, not sign-off) | tp-ir1, 7f9945b | open |
| Top electrical limits | Liberty and SDC | one output buffer 323.7 ps against 320 ps | tp-rt2, 7f9945b | open |
| Router violations | none | 0 at both levels | sl-rt2, tp-rt2 | met |
| Sign-off verdict | SIGNOFF PASS at both levels | slice OPEN, top not complete | sl-rt2, tp-rt2 | open |

Figures that touch the SRAM macros rest on their typical-only timing view and
their abstract power view, and are estimates.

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
| `make signoff` | both levels rebuilt to GDS and signed off, with the project's own checks |
| `make model` | the two protocol models (about six minutes) |
| `make checks` | the project's own checks on the final netlists |
| `make pictures` | the layout pictures under runs/ |

`build/` holds every generated file and is never committed.
