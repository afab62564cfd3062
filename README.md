# rag_guard

`rag_guard` is the IPv6 router-advertisement guard and rogue-DHCP-server
filter of a campus access switch (48 x 1 GbE, 4 x 10 GbE). It takes one
128-byte header window per cycle from the parser, walks the IPv6 extension
chain or the IPv4 header to the upper layer, checks RAs and DHCP server
messages against per-port roles and per-VLAN tables of authorized sources and
allowed prefixes, tracks fragments, and returns a pass, drop or hold verdict
with a reason code exactly 16 cycles later. It is one flat block on IHP
SG13G2 at 155 MHz with 13 SRAM macros.

![layout](runs/17_layout.png)

The picture is the release 2.1 layout (Run record, Release 2.1), drawn by
`make monitor-picture`, with the eleven spare cells that its metal-only ECO
uses marked in red: the nine table SRAMs in face-to-face pairs down the
north-east, with their pin channels opening to the west, the fragment,
counter and pending SRAMs in the south-east, and the window logic in the
west. The 1,067 window pins stand on the west edge, the 44 verdict pins on
the east edge between the two SRAM groups, and the clocks, resets, APB and
scan pins on the north edge, all where release 1.1 has them.

## Status

The head builds two databases: release 2.0, the power respin of the release
1.1 function on the updated kit (`make hold`), and release 2.1, a log-only
monitor mode added to it by a metal-only ECO from its spare cells (`make
monitor-eco`; Specification, section Release 2.1: monitor mode by a
metal-only ECO). The head's rtl/, model/, tb/ and design.json stay release
2.0; release 2.1's RTL, model, testbench, design.json and interface changes
are patches in eco/monitor/, applied to a copy by `make monitor-src`.
`make signoff` signs off both databases with their own checks. Releases
1.0, 1.1 and 2.0 are marked below; 1.0 and 1.1 build from their own
commits.

The release 2.1 database passed its whole sign-off on the updated kit in
the working build of commit cf346be (`make signoff-monitor`): SIGNOFF PASS
with 30 checks passed (rebuilt, levels, faults and record not applicable,
the record written), and every own check passed: scan shift through 17
chains, the four-state reset check, hold buffers 0.51%, grid current, the
spare cells with the used-spares list, no banned cell, the layer comparison
(no base layer changed) and both equivalences. The lines are in
`runs/17_signoff_excerpt.txt`.

Release 2.1 is the commit that brings this version of the section; its
build files equal those of commit cf346be. A clean checkout of cf346be with
an empty build folder and an empty `HOME` built release 1.1's databases and
release 2.0's side by side (27 minutes), then ran `make signoff
SIGNOFF_FLAGS=--release`, which signs off both databases with the release
bars and runs their own checks (84 minutes in all): SIGNOFF PASS for
release 2.0 and for release 2.1, 30 checks each and nothing pending (lock,
rebuilt, levels and faults not applicable; the record check passed), and
every own check passed, the ECO's start check, layer comparison, used-spares
list and both equivalences included. Its DEFs equal the working build's by
content (release 2.0 33a25b66..., release 2.1 26483a13...), so the figures
below are this run's. The lines are in `runs/19_release21_excerpt.txt`.

The ECO starts only from a release 2.0 database whose DEF and GDS layers
equal those recorded from a clean build of 676b614, and it wires eleven
spare cells of five groups (the monitor register, its write select, the
CTRL read-back, the ID revision and the verdict gate, with two repeaters):
no cell added, moved or resized, no spare used for hold, only Metal1 to
Metal5 and Via1 to Via4 changed (Run record, Release 2.1). Its netlist is
proved equal to the patched RTL, and to a reference netlist made of the
release 2.0 synthesis with the same edits.

| Release | Commit | Build files equal to | Databases |
|---|---|---|---|
| 1.0 | 89622fe | dd31047 | frozen layout, kit-update ECO |
| 1.1 | 5bf0f6b | c88cc78 | the two of 1.0 and the RA flag policy ECO |
| 2.0 | 883376b | 676b614 | the power respin on the updated kit |
| 2.1 | the commit of this section | cf346be | release 2.0 and its monitor mode ECO |

| Work | State |
|---|---|
| Locked bench with the fragment valid test | taken by the lock sync; the bench's rejection of an inverted valid bit stays in CI (`make bench-valid-bad`) |
| Release 2.1 function, interface and review (M1 to M5) | done (Interface, release 2.1 version in eco/monitor/interface.patch; Specification; Design review) |
| Release 2.1 bench: every drop reason under monitor, records and counters, the six one-bit CTRL writes against the stated ranges, ID and read-back, both resets alone | 12 runs pass on the patched RTL; the new tests are appended to release 1.1's runs, since sign-off takes at most 12; coverage 100% lines, 98.6% branches; mutants 30 of 30 and 19 of 20 |
| Metal-only ECO (start check, edits, route, used-spares list, layer comparison) | done; in CI with its rejection cases |
| Equivalence of the ECO netlist | equal to the patched RTL (equivalence checking) and to its reference netlist (sign-off's equiv) |
| New paths | setup at least +1.462 ns, hold at least +0.263 ns, every corner, both modes, no exception |
| Release 2.1 hand-off views | written; slow model within 4 ps of the flat block; the LEF abstract equals release 2.0's |
| Findings of the release 2.0 review (F1 to F5) | fixed: scan enable timed in shift mode against the tester's protocol; hand-off SDC check fails on an unconstrained endpoint; spare check sees every SRAM pin strip; verdict register distances measured (216 to 2,352 um, worst output slack 1.120 ns); one channel procedure, release 2.0 rebuilt equal to its record |

Open, carried to a later respin (their figures are release 2.0's, which
release 2.1 keeps):

- The first pass of the global route ends with 754 tracks over the
  adjusted capacity (aim 0), all on edges with free tracks.
- The strip spare flip-flops are reached up to 0.98 ns after the mean clock
  arrival, with 132.6 ps of slew (limit 150; 129.6 ps in release 2.1), which
  gives 1.325 ns of register skew at the slow corner. Since `scan_en` is a
  timed port in mode `shift`, whose registers include them, sign-off's port
  skew figure is 0.98 ns (0.344 ns before); the clocks check passes.
- The SRAM clock pins come 0.385 to 0.499 ns ahead at the slow corner,
  against 0.58 ns asked.
- The S0 to S6 window copies still take 34.4 mW of gated flip-flop power
  (the specification's lever 3, not built).
- Where only small strip groups stand, at the east ends of the SRAM pin
  strips, the nearest unused AND2, MUX2 or inverter is up to 835 um away.

## Targets and results

Frozen figures come from run 07b (commit 8d7c0c6; the same layout as the
clean sign-off of c9e3a83), ECO figures from run 08h (commit dd31047),
release 1.1 figures from run 10c (the working build of commit cad56d1),
release 2.0 figures from its release run (the clean checkout of commit
676b614, whose layout equals run 14e's), release 2.1 figures from its
release run (the clean checkout of commit cf346be,
`runs/19_release21_excerpt.txt`), whose databases equal those of the
working build's whole sign-off (`runs/17_signoff_excerpt.txt`).

| Target | Required | Frozen layout | ECO database | Release 1.1 database | Release 2.0 database | Release 2.1 database |
|---|---|---|---|---|---|---|
| Core clock | 155 MHz (6.45 ns), setup at slow 1.08 V 125 C with 5% OCV and 0.19 ns uncertainty | met: +0.294 ns | met: +0.156 ns | met: +0.100 ns | met: +0.328 ns | met: +0.328 ns |
| Hold | slow and fast corners, 50 ps uncertainty | met: +0.021 ns (fast) | met: +0.023 ns (fast) | met: +0.024 ns (fast) | met: +0.029 ns (fast) | met: +0.029 ns (fast) |
| APB clock, scan shift | 50 MHz, 25 MHz | met in modes func and shift, every corner | met | met | met | met; `scan_en` also timed in mode shift against the tester's protocol (setup +5.722 ns) |
| Throughput | one window a cycle, 155 Mpps | 155.04 Mpps (bench workload run) | same RTL, netlist equivalent | 155.04 Mpps, also with flag policies set | 155.04 Mpps (bench workload run) | 155.04 Mpps (patched bench), also with monitor set |
| Verdict latency | fixed, at most 17 cycles | 16 cycles for every verdict, continuations included | same | same | 16 cycles for every verdict | 16 cycles for every verdict |
| Size | about 105,000 cells (estimate), 13 SRAMs; ceiling 210,000 | 53,395 cells synthesized at OPTION_SLOTS = 8 (the top of the range), 13 SRAMs; see the specification, section Operation | same netlist | 53,580 cells in the reference netlist (the patch adds 185) | 54,395 cells synthesized (the clock gates add about 600); 1,447 spare cells not counted | release 2.0's cells; 11 spare cells wired, none added |
| Outline | 1.3 tall to wide, 62% starting utilization, at most 4,459,000 um2 | 1851.84 x 2407.86 um, 4,458,971 um2 | kept | kept | release 1.1's, kept; 63.2% starting utilization in it | release 2.0's, kept (frozen check) |
| Static IR drop | 2% per rail | 0.119% (1.43 mV), from the chip's TopMetal2 feed points, at 93.07 mW | 0.171% (2.05 mV) at 95.27 mW | 0.171% (2.05 mV) at 95.61 mW | 0.085% (1.02 mV) at 79.77 mW | 0.085% (1.02 mV) at 79.77 mW |
| Grid current | the kit's DC limits | worst 34% of the limit | worst 34.5% | worst 34.5% | worst 38.9% (Metal1) | worst 38.9% (Metal1) |
| Hold buffers | under 2% of cell area | 1.91% | 1.64% | 1.63% | met: 0.51% (964 buffers; aim 1.0%) | met: 0.51%; no spare used for hold |
| Electrical, clock slew | Liberty limits, 150 ps at clock pins (typical) | met; 61.9 ps | met; 83.5 ps | met; 90.1 ps | met; 132.6 ps | met; 129.6 ps |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | as required | as required | as required | as required | as required |
| DRC, LVS | the kit's decks, no waiver | DRC 0 markers, LVS clean (SRAMs as the kit's black boxes; the kit's extra rules not run) | same | same | same | same |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100.0% lines, 99.4% branches; 30 of 30 and 20 of 20 caught | same | 100.0% lines, 99.4% branches; 30 of 30 and 20 of 20 caught | 100% lines, 98.6% branches; 30 of 30 and 18 of 20 caught (bars 26 and 14); a bench patch catches one survivor, the other leaves the age of a freed entry, which no output reads | 100% lines, 98.6% branches on the patched RTL; 30 of 30 and 19 of 20 caught |
| Banned cells, equivalence | none in the ECO; equal to the frozen netlist | | none; equivalent (equivalence checking and sign-off's equiv) | none; equal to the patched RTL and to its reference netlist (equivalence checking and sign-off's equiv) | none; equal to the head's RTL (CI); lockstep with release 1.1's RTL | none; equal to the patched RTL (equivalence checking) and to its reference netlist (sign-off's equiv) |
| Workload power | release 2.0: at most 86.0 mW, same run and corner as release 1.1 | 93.07 mW | 95.27 mW | 95.61 mW | met: 79.77 mW | met: 79.77 mW |
| Spare cells | about 75 groups, every cell within about 140 um | | | | 73 groups and 52 strip groups, 1.46% of cell area at placement; worst cell 132.6 um | 11 used in 5 groups; 68 full and 52 strip groups whole; every cell within 132.6 um of an unused spare |
| Unchanged part | outside the listed edits, the kit-update ECO netlist | | | structural comparison passes: 209 cells added, 20 pins moved as listed, no cell moved or resized | ports, pins, pin order and outline as release 1.1 (frozen check) | base layers, clock tree, ports, pins, pin order and outline as release 2.0 (frozen check); Metal1 to Metal5 and Via1 to Via4 change |

## Release 2.0

Release 2.0 is a fresh layout of the release 1.1 function on
the updated kit that drops into release 1.1's slot in the chip top, with
its workload power cut by 17% (95.61 to 79.77 mW; 10% asked) and spare cells for metal-only ECOs
(Specification, section Release 2.0: power recovery respin). Releases 1.0
and 1.1 are marked below and build from their own commits: `make
release-1.1` extracts commit 5bf0f6b under `build/release/1.1` and runs its
build and release sign-off there, which holds all three 1.x databases.

Release 2.0 is commit 883376b; its build files equal those of commit
676b614. A clean checkout of 676b614
with an empty build folder and an empty `HOME` built release 1.1's databases
(`make release-build-1.1`, for the frozen check) and its own (`make hold`)
side by side, and then ran `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF
PASS with 30 checks passed and nothing pending (lock, rebuilt, levels and
faults not applicable), and every own check passed: scan shift through 17
chains (17,242 scan flip-flops, all on chains), the four-state reset check,
the lockstep with release 1.1's RTL over 600,000 cycles, hold buffers 0.51%
of cell area, grid current, spare cells (every cell within 132.6 um). The
verdict lines are in `runs/16_release20_excerpt.txt`. Its final DEF equals
that of run 14e by content, so the figures below are this run's.

The layout of run 14e (commits 92b84c6 to 701404e) clocks the window
stages S0 to S2 ahead of the mean register arrival and keeps the closed
SRAM channels to their own cells, which took the hold buffers from 6,540
(3.31%, run 13j) to 964 (0.51%) and the workload power from 85.23 to 79.77
mW (Run record, Hold buffers and channel strangers). `tb/pending` is empty.
Since then, the channel finding became one procedure and the head rebuilds
the release 2.0 database with its DEF and every GDS layer equal to the
record of 676b614, and mode `shift` times `scan_en` (Run record, Scan
enable in shift mode).

| Work | State |
|---|---|
| Release 1.1 sources folded into rtl/, model/, tb/; locked testbench | done; the lock comparison passes |
| Release 2.0 power breakdown, budget and review (V1 to V5, T1 to T8) | done (runs/12_power_breakdown.rst, Specification, Design review) |
| Clock gates of the enable registers (104 gates, 2,447 flip-flops) | done; 12 bench runs, coverage and mutants pass; lockstep with release 1.1 passes over 600,000 cycles |
| Pins from release 1.1's list; fixed outline | done; the floorplan check and the frozen check pass |
| Spare cells (73 groups, 52 strip groups, 198 flip-flops on chains) | placed, clocked and chained; every cell within 132.6 um (run 14e) |
| Hold buffers | 0.51% of cell area (run 14e), aim 1.0% |
| Release 2.0 layout, sign-off | SIGNOFF PASS with the release bars on a clean checkout of 676b614 (run 14e's layout) |
| Release 2.0 hand-off views | written from run 14e's database, every view check passes, slow model within 4 ps of the flat block (doc/integration.rst) |
| Release 2.0 release run | passes (above) |
| CI time on a clean checkout | 17.5 minutes (1,052 s, the landing of commit 226ce95) |
| Release 1.1 release run from the head | done: three SIGNOFF PASS and their own checks (below) |

The text below describes releases 1.0 and 1.1 as they were signed off; their
scripts are in the history of the head and in their commits.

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
beside it; in the working folder it passed for both configurations.
Release 1.0 builds from its commit with `make release-build-1.0`: run on
2026-12-23 from commit 89622fe (24 minutes), it gave the frozen and
kit-update ECO DEFs equal by content to those of runs 07b and 08h
(b87da629..., 43da1401...). The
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

Release 1.1 builds from its commit with `make release-build-1.1`: run on
this machine from commit 5bf0f6b (54 minutes), it gave the frozen, kit-update
ECO and release 1.1 DEFs equal by content to those of runs 07b, 08h and 10c
(b87da629..., 43da1401..., e3ae6d30...). On 2026-12-23 the same build was
made again on a replaced machine (26 minutes, the same three DEFs by
content), and `make signoff SIGNOFF_FLAGS=--release` in its folder (the
sign-off half of `make release-1.1`, on 6 threads, 67 minutes) gave SIGNOFF
PASS for all three databases (29, 30 and 30 checks) with every own check
passing (`runs/15_release11_rerun_excerpt.txt`).

## Building and testing

The test command is `make check`; CI runs it through `.ci/run`, which installs
the packages it needs. It needs the tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the machine's `signoff` command, which
is the project's sign-off.

`make check` runs the head's line alone: the sign-off command's lock,
design, bench, coverage and mutant checks; the comparison of the bench runs
with release 1.1's twelve and its rejection of a dropped run; the bench's
rejection of an inverted fragment valid bit (the fragments run); the lockstep
simulation of release 1.1's RTL against the head's and its rejection of a
gate without its ageing term; the kit update and its rejection of a bad
technology LEF; synthesis and the equivalence of its netlist with the RTL;
the layout flow through detailed routing and the flow check (unmatched
constraints, unconstrained endpoints, macros, supplies, unrouted nets,
router violations, negative slack) with its rejection of a bad layout; the
floorplan check, which compares every pin with release 1.1's list, and its
rejection of a bad floorplan; the sign-off command's early check of the
placed design; the spare cell check on the placed and the final layout and
its rejection of bad spare cells; the equivalence of the final netlist with
the RTL; the last repairs on the sign-off extraction (`make hold`) and the
equivalence of their netlist; the banned-cell check and its rejection; the
hold share; the scan shift simulation through all 17 chains, which also
fails on a flip-flop off every chain; the four-state reset check; and each
own check's rejection of its bad input. For release 2.1 it also runs the
patched bench's twelve runs, the comparison of its runs with release 1.1's
(every release 1.1 run still leads one) and its rejection of a dropped run,
and the sign-off command's function checks of the patched design (bench,
coverage, mutants); on the release 2.0 database that it builds, the ECO's
start check and its rejection of a changed start, the ECO itself, the
comparison of the used-spares list, the layer comparison and its rejection
of a changed base layer, the equivalence of the ECO netlist with the patched
RTL and of the reference netlist with it, and the spare cell check with the
used-spares list; and the spare cell check's rejections of a missing strip
group and of an unlisted used spare. The function checks run beside the
layout chain (6 and 8 threads). `make check` on a clean clone of commit
9576158 (the release 2.1 steps included) with an empty `HOME` passed
43 steps in 758 seconds, 12.6 minutes, within the aim of 30 minutes (853
seconds for commit 0fbdbef beside a whole sign-off run). The landing of commit 1f4a859 passed CI in 547
seconds.

| Target | What it does |
|---|---|
| `make check` | the checks of every landing |
| `make synth` | synthesis to `build/synth/rag_guard.v` on the updated kit |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `gds` | the layout flow, each stage redone only when its inputs change (`grt` stops after global routing) |
| `make hold` | the last repairs of the routed design on the sign-off extraction, which give the release 2.0 database |
| `make signoff` | the whole sign-offs of the release 2.0 and 2.1 databases, each with its own checks; release 1.1's database is built from its commit first, for release 2.0's frozen check |
| `make monitor-src`, `monitor-bench`, `monitor-function` | release 2.1's patched sources, its bench runs, and the sign-off command's function checks of them |
| `make monitor-eco` | the metal-only ECO of release 2.1 on the release 2.0 database, after its start check (`monitor-start-check`) |
| `make monitor-layers`, `monitor-used`, `monitor-paths`, `monitor-picture` | the masks that change, the used-spares list against the committed one, setup and hold of the new paths, and the picture with the used spares marked |
| `make equiv-monitor`, `equiv-monitor-synth` | the ECO netlist and the reference netlist against the patched RTL |
| `make signoff-monitor` | the whole sign-off of the release 2.1 database and its own checks |
| `make handoff` | the views of releases 2.0 and 2.1 for the chip top |
| `make release-1.1`, `release-1.0` | a release commit's files extracted under `build/release/`, built and signed off there with the release bars (`release-build-1.1` builds only) |
| `make power-breakdown POWER_DIR=... POWER_DEF=...` | sign-off's power by group and unit |
| `make pin-list` | the pin list of release 1.1, from its final database |
| `make bench-runs`, `make lockstep` | the bench runs against release 1.1's, and release 1.1's RTL against the head's in lockstep |
| `make correlation`, `make clocks-signoff` | the flow's slack per mode and corner, and the clock figures, beside sign-off's extraction |
| `make picture` | the layout picture |
| `make bench` | the testbench's twelve runs in the simulator |
| `make own-checks` | scan shift, reset X check, lockstep with release 1.1, hold-buffer share, grid current density, spare cells; `SPARE_USED=FILE` gives the spare cell and hold share checks a used-spares list |
| `make port-distance` | each verdict pin's register, its distance from the pin and the output budget's slack, on the release 2.0 database |

`build/` holds every output and is never committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: pipeline, units, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, verdicts, reason codes, and the outcome where requests meet; release 2.1's version is written by `make monitor-src` from `eco/monitor/interface.patch` |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | the chip team's notes: outline, pins, supply feed, clocks, budgets, test, views |
| [doc/pin_map.rst](doc/pin_map.rst) | the pin map by edge, generated from the frozen database |
| [runs/](runs/) | the record of each run that decided something, and `table.csv` of all layout runs; release 1.1 in `runs/10_flags_eco.rst`, release 2.0 in `runs/12_power_breakdown.rst` to `runs/14_hold_and_channels.rst`, release 2.1 in `runs/17_monitor_eco.rst` and `runs/18_scan_enable.rst` |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |
| [tb/pending](tb/pending) | every item not yet met, with its figure |
