# rag_guard

`rag_guard` is the IPv6 router-advertisement guard and rogue-DHCP-server
filter of a campus access switch (48 x 1 GbE, 4 x 10 GbE). It takes one
128-byte header window per cycle from the parser, walks the IPv6 extension
chain or the IPv4 header to the upper layer, checks RAs and DHCP server
messages against per-port roles and per-VLAN tables of authorized sources and
allowed prefixes, tracks fragments, and returns a pass, drop or hold verdict
with a reason code exactly 16 cycles later. It is one flat block on IHP
SG13G2 at 155 MHz with 13 SRAM macros.

![layout](runs/03_layout.png)

The picture is the routed layout of run 03k (Run record, Clock tree, hold
buffers and the flow checks): the table SRAMs in face-to-face pairs down the
north-east, the back-end SRAMs in the south-east, the window logic in the
west.

## Status

The frozen design is signed off: the whole run of the sign-off command on the
hold-fixed routed layout gives SIGNOFF PASS (29 checks passed, none failed;
Run record, Whole sign-off of the frozen design). The project's own checks
pass on it too (scan shift through all 17 chains, the four-state reset
check, hold buffers at 1.85% of cell area, grid current density). The
kit-update ECO and the hand-off views for the chip top are still open.

| Work | State |
|---|---|
| Specification, interface, review record | done |
| Reference model and testbench, 12 runs | done; passes, mutants and coverage pass |
| Full RTL, `OPTION_SLOTS` = 8 | done; frozen at commit 4f03d1a |
| Trial synthesis and placement at 155 MHz | done (runs 01, 02) |
| Clock tree, hold, electrical, flow checks | done (run 03) |
| Whole sign-off run | SIGNOFF PASS on the hold-fixed layout (run 04) |
| Kit-update ECO and its sign-off | not started |
| Hand-off views (LEF, Liberty, SDC for the chip top) | not started |

The figures below come from commit a9f8981 unless a row names a run.

## Targets and results

| Target | Required | Measured |
|---|---|---|
| Core clock | 155 MHz (6.45 ns), setup at slow 1.08 V 125 C with 5% OCV and 0.19 ns uncertainty | met: setup slack 0.133 ns |
| Hold | slow and fast corners, 50 ps uncertainty | met: worst hold slack 0.073 ns (fast corner) |
| APB clock, scan shift | 50 MHz, 25 MHz | timed in modes func and shift, all corners pass |
| Throughput | one window a cycle, 155 Mpps | 155.04 Mpps (bench workload run) |
| Verdict latency | fixed, at most 17 cycles | 16 to 16 cycles over every verdict, continuations included |
| Size | about 105,000 cells (estimate), 13 SRAMs | 53395 cells synthesized at OPTION_SLOTS = 8 (the top of the range), 13 SRAMs; see the run record Trial synthesis |
| Outline | 1.3 tall to wide, 62% starting utilization, within 7 mm2 | 1851.84 x 2407.86 um, 4.459 mm2, 62.0% after the scan swap |
| Static IR drop | 2% per rail | 0.07% (0.79 mV), fed over the TopMetal1 pins, at 91.9 mW of workload power |
| Hold buffers | under 2% of cell area | 1.85% (own check hold-share on the hold-fixed layout) |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | as required; routing check passes |
| DRC, LVS | the kit's decks, no waiver | DRC 0 markers, LVS clean (SRAMs as the kit's black boxes; the kit's extra rules not run) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100.0% lines, 99.4% branches; 100% and 95% caught |
| Kit-update ECO | passes sign-off on the updated kit | not started |

## Building and testing

The test command is `make check`; CI runs it through `.ci/run`, which installs
the packages it needs. It needs the tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the machine's `signoff` command, which
is the project's sign-off.

`make check` runs, in about thirteen minutes on a clean checkout: the sign-off
command's lock, design, bench, coverage and mutant checks; synthesis and the
equivalence of its netlist with the RTL; the layout flow to GDS and the flow
check (unmatched constraints, unconstrained endpoints, macros, supplies,
unrouted nets, router violations, negative slack) with its rejection of a bad
layout; the floorplan check and its rejection of a bad floorplan; the sign-off
command's early check of the placed design; the equivalence of the final
netlist with the RTL; the hold fix on the sign-off extraction (`make hold`)
and the equivalence of its netlist; the scan shift simulation through all 17 chains; the
four-state reset check; and each own check's rejection of its bad input.

| Target | What it does |
|---|---|
| `make check` | the checks of every landing |
| `make synth` | synthesis to `build/synth/rag_guard.v` |
| `make floorplan`, `place`, `cts`, `route`, `gds` | the layout flow, each stage redone only when its inputs change |
| `make hold` | the hold fix of the routed design on the sign-off extraction, which gives the frozen database |
| `make picture` | the layout picture |
| `make bench` | the testbench's twelve runs in the simulator |
| `make signoff` | the whole sign-off run, then the own checks |
| `make own-checks` | scan shift, reset X check, hold-buffer share, grid current density |

`build/` holds every output and is never committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: pipeline, units, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, verdicts, reason codes, and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [runs/](runs/) | the record of each run that decided something, and `table.csv` of all layout runs |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |
| [signoff/pending](signoff/pending) | every item not yet met, with its figure |
