# rag_guard

`rag_guard` is the IPv6 router-advertisement guard and rogue-DHCP-server
filter of a campus access switch (48 x 1 GbE, 4 x 10 GbE). It takes one
128-byte header window per cycle from the parser, walks the IPv6 extension
chain or the IPv4 header to the upper layer, checks RAs and DHCP server
messages against per-port roles and per-VLAN tables of authorized sources and
allowed prefixes, tracks fragments, and returns a pass, drop or hold verdict
with a reason code exactly 16 cycles later. It is one flat block on IHP
SG13G2 at 155 MHz with 13 SRAM macros.

![layout](runs/07_layout.png)

The picture is the frozen layout of run 07b (Run record, Closure of the
frozen layout), drawn by `make picture`: the nine table SRAMs in
face-to-face pairs down the north-east, with their pin channels opening to
the west, the fragment, counter and pending SRAMs in the south-east, and the
window logic in the west. The 1,067 window pins stand on the west edge, the
44 verdict pins on the east edge between the two SRAM groups, and the
clocks, resets, APB and scan pins on the north edge.

## Status

Release 1.0 (see below) holds a frozen design and a kit-update ECO
database, and both are signed off. Release 1.1 adds a per-profile policy
on the router preference and the M and O flags of RAs (reason code 14,
RAFLAGS) by a functional ECO on the kit-update ECO database: same outline,
pins and SRAM placement, 209 cells added and every other cell and wire
kept. Release 1.1 is marked below: a clean checkout of commit c88cc78 ran
the release sign-off of all three databases to SIGNOFF PASS.

The frozen design is signed off. A clean checkout of commit c9e3a83 with an
empty build folder ran `make signoff-frozen` to SIGNOFF PASS (29 checks
passed, none failed) and the project's own checks passed (scan shift through
all 17 chains, the four-state reset check, hold cells at 1.91% of cell area,
grid current). Its layout equals, by content, the one of run 07b and of two
earlier clean builds (Run record, Closure of the frozen layout). The frozen
database, from which the ECO starts, is the layout that `make hold` builds;
later commits rebuild it unchanged, and a clean checkout of commit dd31047
passed its release run (section Release 1.0).

The kit-update ECO (`make eco`) builds the ECO database on the updated kit:
no banned instance, equivalent to the frozen netlist, SRAMs where they were
frozen, hold cells at 1.64%. Its whole sign-off run on the updated kit (run
08h, commit dd31047) gave SIGNOFF PASS with 30 checks passed and nothing
pending, and the own checks passed (Run record, Kit-update ECO). A clean
checkout of the same commit passed its release run. The pending list is
empty.

| Work | State |
|---|---|
| Specification, interface, review record | done |
| Reference model and testbench, 12 runs | done; passes, mutants and coverage pass |
| Full RTL, `OPTION_SLOTS` = 8 | done; frozen at commit 4f03d1a |
| Frozen layout, whole sign-off | SIGNOFF PASS, clean checkout of c9e3a83 |
| Repeatable build | clean builds equal by content (runs 07a, 07b and the clean sign-off) |
| Hold cells of the frozen layout | 1.91%, under the limit of 2%; the aim of about 1% is not met |
| Kit-update ECO, whole sign-off | SIGNOFF PASS on the updated kit (run 08h, commit dd31047) |
| Hand-off views | all three databases (`make handoff`, run 06; the ECO views again from run 08h; the release 1.1 views from run 10c) |
| Release 1.0 | marked below; both release runs pass on a clean checkout of dd31047 |
| Release 1.1 specification, review findings R1 to R3 | done (Interface, section RA flag policy; Specification, section Release 1.1) |
| Release 1.1 RTL, model and testbench patches | done; 12 runs pass, mutants and coverage pass |
| Release 1.1 ECO, whole sign-off | SIGNOFF PASS on the updated kit (run 10c) |
| Release 1.1 | marked below; the release run of all three databases passes on a clean checkout of c88cc78 |

## Targets and results

Frozen figures come from run 07b (commit 8d7c0c6; the same layout as the
clean sign-off of c9e3a83), ECO figures from run 08h (commit dd31047),
release 1.1 figures from run 10c (the working build of commit cad56d1).

| Target | Required | Frozen layout | ECO database | Release 1.1 database |
|---|---|---|---|---|
| Core clock | 155 MHz (6.45 ns), setup at slow 1.08 V 125 C with 5% OCV and 0.19 ns uncertainty | met: +0.294 ns | met: +0.156 ns | met: +0.100 ns |
| Hold | slow and fast corners, 50 ps uncertainty | met: +0.021 ns (fast) | met: +0.023 ns (fast) | met: +0.024 ns (fast) |
| APB clock, scan shift | 50 MHz, 25 MHz | met in modes func and shift, every corner | met | met |
| Throughput | one window a cycle, 155 Mpps | 155.04 Mpps (bench workload run) | same RTL, netlist equivalent | 155.04 Mpps, also with flag policies set |
| Verdict latency | fixed, at most 17 cycles | 16 cycles for every verdict, continuations included | same | same |
| Size | about 105,000 cells (estimate), 13 SRAMs; ceiling 210,000 | 53,395 cells synthesized at OPTION_SLOTS = 8 (the top of the range), 13 SRAMs; see the specification, section Operation | same netlist | 53,580 cells in the reference netlist (the patch adds 185) |
| Outline | 1.3 tall to wide, 62% starting utilization, at most 4,459,000 um2 | 1851.84 x 2407.86 um, 4,458,971 um2 | kept | kept |
| Static IR drop | 2% per rail | 0.119% (1.43 mV), from the chip's TopMetal2 feed points, at 93.07 mW | 0.171% (2.05 mV) at 95.27 mW | 0.171% (2.05 mV) at 95.61 mW |
| Grid current | the kit's DC limits | worst 34% of the limit | worst 34.5% | worst 34.5% |
| Hold buffers | under 2% of cell area | 1.91% | 1.64% | 1.63% |
| Electrical, clock slew | Liberty limits, 150 ps at clock pins (typical) | met; 61.9 ps | met; 83.5 ps | met; 90.1 ps |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | as required | as required | as required |
| DRC, LVS | the kit's decks, no waiver | DRC 0 markers, LVS clean (SRAMs as the kit's black boxes; the kit's extra rules not run) | same | same |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100.0% lines, 99.4% branches; 30 of 30 and 20 of 20 caught | same | 100.0% lines, 99.4% branches; 30 of 30 and 20 of 20 caught |
| Banned cells, equivalence | none in the ECO; equal to the frozen netlist | | none; equivalent (equivalence checking and sign-off's equiv) | none; equal to the patched RTL and to its reference netlist (equivalence checking and sign-off's equiv) |
| Unchanged part | outside the listed edits, the kit-update ECO netlist | | | structural comparison passes: 209 cells added, 20 pins moved as listed, no cell moved or resized |

## Release 1.0

Release 1.0 is the commit that brings this version of the section, with
both databases signed off. Its build files equal those of commit dd31047.
A clean checkout of dd31047 with an empty build folder ran `.ci/run` (23
steps passed) and then `make signoff SIGNOFF_FLAGS=--release`, which runs
both sign-offs with the release bars and the own checks:

| Database | Release run | Own checks |
|---|---|---|
| Frozen layout, installed kit | SIGNOFF PASS, 29 checks passed | scan shift through 17 chains, reset X check, hold share 1.91%, grid current: pass |
| ECO database, updated kit | SIGNOFF PASS, 30 checks passed | the same, hold share 1.64%; no banned cell, SRAMs as frozen, equivalent to the frozen netlist: pass |

The lock comparison does not apply in a checkout without the locked copy
beside it; in the working folder it passed for both configurations. The
verdict lines are in `runs/09_release_frozen_excerpt.txt` and
`runs/09_release_eco_excerpt.txt`. The figures of the table above are
those of these runs: the clean build's layouts equal those of runs 07b and
08h by content. The chip team's notes are in
[doc/integration.rst](doc/integration.rst), and the tools in
[tools/README.rst](tools/README.rst).

## Release 1.1

Release 1.1 is the kit-update ECO database with the RA flag policy, built
by `make flags-eco` and signed off by `make signoff-flags` on the updated
kit. It is the commit that brings this version of the section, whose build
files equal those of commit c88cc78. A clean checkout of c88cc78 with an
empty build folder and an empty `HOME` ran `make signoff
SIGNOFF_FLAGS=--release`, which builds the three databases and runs their
sign-offs one at a time with the release bars, each followed by its own
checks, in 2 hours 13 minutes on 8 threads:

| Database | Release run | Own checks |
|---|---|---|
| Frozen layout, installed kit | SIGNOFF PASS, 29 checks passed | scan shift through 17 chains, reset X check, hold share 1.91%, grid current: pass |
| Kit-update ECO database, updated kit | SIGNOFF PASS, 30 checks passed | the same, hold share 1.64%; no banned cell, SRAMs as frozen, equivalent to the frozen netlist: pass |
| Release 1.1 database, updated kit | SIGNOFF PASS, 30 checks passed | the same, hold share 1.63%; no banned cell, SRAMs as frozen, structural comparison (209 added, 20 pins moved as listed), equivalent to its reference netlist: pass |

The three DEFs equal by content those of runs 07b, 08h and 10c, so the
figures of the targets table are those of this run (setup +0.294, +0.156
and +0.100 ns; hold +0.021, +0.023 and +0.024 ns). The verdict lines are
in `runs/11_release_frozen_excerpt.txt`, `runs/11_release_eco_excerpt.txt`
and `runs/11_release_flags_excerpt.txt`. The lock comparison does not
apply in a checkout without the locked copy beside it.

An earlier release run, from a clean checkout of commit 624e47a, passed the
frozen and kit-update ECO sign-offs but stopped at the release 1.1
configuration, because make had not built the patched sources that it
reads; only the CI's function lane had made them. Commit b80b2ec makes the
release 1.1 sign-off build them first.

A clean checkout of commit 624e47a ran `.ci/run` with an empty `HOME` on
this machine (15 cores): 36 steps passed in 46 minutes 41 seconds, the
release 1.1 ECO and its checks included, and its three DEFs equal those of
the working build by content. The aim of 30 minutes is not met here. A
clean checkout of a7aeca5, with the same layouts, took 26 minutes 20
seconds on the earlier machine. Most of the difference is the kit-update
ECO's detailed route, 12 of the ECO step's 24 minutes, which kept fewer
than two of its eight threads busy. Commit c88cc78 changes only the
testbench and the make rule above, and its function checks passed in the
working folder.

## Building and testing

The test command is `make check`; CI runs it through `.ci/run`, which installs
the packages it needs. It needs the tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the machine's `signoff` command, which
is the project's sign-off.

`make check` runs, on a clean checkout (`.ci/run` with an empty `HOME`;
its time and commit are in the section Release 1.1): the sign-off
command's lock, design, bench, coverage and mutant checks of the release
1.0 sources and of the release 1.1 sources; synthesis and the equivalence
of its netlist with the RTL; the layout flow to GDS and the flow check
(unmatched constraints, unconstrained endpoints, macros, supplies, unrouted
nets, router violations, negative slack) with its rejection of a bad
layout; the floorplan check and its rejection of a bad floorplan; the
sign-off command's early check of the placed design; the equivalence of the
final netlist with the RTL; the last repairs on the sign-off extraction
(`make hold`) and the equivalence of their netlist; the scan shift
simulation through all 17 chains; the four-state reset check; each own
check's rejection of its bad input; the kit update and its rejection of a
bad technology LEF; the kit-update ECO (`make eco`); the banned-cell and
SRAM placement checks and their rejections of the frozen layout and of a
moved SRAM; the equivalence of the ECO netlist with the frozen one; the
hold share of the ECO; the release 1.1 ECO (`make flags-eco`); the
equivalence of its reference netlist with the patched RTL, and of its
netlist with that reference and with the patched RTL; the structural
comparison with the kit-update ECO netlist and its rejection of a bad
netlist; and its banned-cell, SRAM placement, hold share, scan shift and
four-state checks. The function checks run beside the layout chain (6 and
8 threads), and short checks beside the next long stage.

| Target | What it does |
|---|---|
| `make check` | the checks of every landing |
| `make synth` | synthesis to `build/synth/rag_guard.v` |
| `make floorplan`, `place`, `cts`, `route`, `gds` | the layout flow, each stage redone only when its inputs change |
| `make hold` | the last repairs of the routed design on the sign-off extraction (hold, far clock pins, drivers over their load), which give the frozen database |
| `make eco` | the kit-update ECO on the frozen database: the updated kit, the swap, repairs and routing, then the last repairs with the ECO's settings and patches |
| `make flags-src` | the release 1.1 sources: the patches of `eco/flags/` applied to a copy under `build/flags/src` |
| `make flags-eco` | the release 1.1 ECO on the kit-update ECO database: the patch logic, its edit, placement and route, then the last repairs |
| `make flags-own-checks`, `equiv-flags`, `equiv-flags-rtl`, `flags-structure` | the release 1.1 database's own checks, its equivalence with its reference netlist and with the patched RTL, and the structural comparison with the kit-update ECO netlist |
| `make flags-picture` | the release 1.1 layout picture, its ECO cells marked |
| `make handoff` | the views for the chip top of the three databases, under `build/handoff/` |
| `make correlation`, `make clocks-signoff` | the flow's slack per mode and corner, and the clock figures, beside sign-off's extraction |
| `make picture` | the layout picture |
| `make bench` | the testbench's twelve runs in the simulator |
| `make signoff` | the whole sign-off runs of the three databases, one at a time, each followed by its own checks |
| `make own-checks` | scan shift, reset X check, lockstep with release 1.1, hold-buffer share, grid current density |
| `make lockstep` | release 1.1's RTL, taken from its commit, and the head's RTL side by side under the same random traffic, resets and shift-mode stretches, every output compared after every clock edge |

`build/` holds every output and is never committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: pipeline, units, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, verdicts, reason codes, and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | the chip team's notes: outline, pins, supply feed, clocks, budgets, test, views |
| [doc/pin_map.rst](doc/pin_map.rst) | the pin map by edge, generated from the frozen database |
| [runs/](runs/) | the record of each run that decided something, and `table.csv` of all layout runs; release 1.1 in `runs/10_flags_eco.rst` |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |
| [tb/pending](tb/pending) | every item not yet met, with its figure |
