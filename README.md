# rag_guard

`rag_guard` is the IPv6 router-advertisement guard and rogue-DHCP-server
filter of a campus access switch. It takes one 128-byte header window per
cycle from the parser, walks the IPv6 extension chain or the IPv4 header to
the upper layer, checks RAs and DHCP server messages against per-port roles
and per-VLAN tables of authorized sources and allowed prefixes, tracks
fragments, and returns a pass, drop or hold verdict with a reason code
exactly 16 cycles later. It is one flat block on IHP SG13G2 with 13 SRAM
macros: at 155 MHz for the switch with 48 x 1 GbE and four 10 GbE uplinks
(releases 1.0 to 2.1), and at 175 MHz for a derivative with six 10 GbE
uplinks (release 3.0, the head).

![layout](runs/23_layout.png)

The picture is the release 3.0 layout of run 23e (Run record, RTL repairs
and their layout), drawn by `make picture`: the nine table SRAMs in
face-to-face pairs down
the north-east, with their pin channels opening to the west and their
blocked middles black, the pending buffer, counter and fragment SRAMs in
the south-east, and the window logic in the west. The 1,067 window pins
stand on the west edge, the 44 verdict pins on the east edge between the
two SRAM groups, and the clocks, resets, APB and scan pins on the north
edge, all where release 2.1 has them.

## Status

The head builds release 3.0 (`make hold`): the release 2.1 function, with
its monitor mode, at 5.714 ns on the updated kit, in release 2.1's outline
and pins (Specification, section Release 3.0: 175 MHz speed grade), with
three repairs of its RTL. An RA option longer than a window is passed
unread unless it is a prefix-information option, so every continuation
checks at least one option or ends the RA; a first fragment whose hold
finds no pending entry records its PENDING drop; and a core reset no
longer rewrites an APB answer that the pclk half is taking (Interface,
sections RA options and holds, Fragments and Resets). Each repair has a
test that failed on the RTL before it (Run record, RTL repairs and their
layout). The repaired RTL was laid out anew (run 23e). Releases 2.0 and 2.1
build from their commit (`make release-2.1`), as 1.0 and 1.1 do from
theirs.

Release 3.0 is not yet marked: no clean checkout has run `make signoff
SIGNOFF_FLAGS=--release` on it. The working build of commit 4e75b03 (the
layout of run 23e) ran the whole sign-off with `--record`: SIGNOFF OPEN,
29 checks passed, the faults check open on the one fault that `tb/pending`
lists (the bench misses the monitor bit read three cycles late; the
lockstep catches it), rebuilt, levels and record not applicable, and the
figures recorded in `runs/signoff.csv`. The lock is compared only beside
the locked copy; in the working folder the function checks of the same
sources passed it. Setup is met by +0.307 ns at the slow corner and hold
by +0.037 ns at the fast one, in both modes, with no exception added;
workload power is 80.16 mW against the goal of 84.53 mW. The own checks
passed on it: scan shift through 17 chains, the four-state reset check,
the lockstep with release 2.1's RTL, the APB answer check, hold buffers
0.75% of cell area, grid current (worst 55.5% of the limit), spare cells,
the SRAM clock advance and the verdict register distances
(`runs/23_signoff_excerpt.txt`). `.ci/run` on a clean clone of commit
683bdf7 with an empty `HOME` passed `make check`, 33 steps, in 1,806
seconds (30.1 minutes); CI's own run of commit cac5c29 passed in 1,899
seconds (31.6 minutes), over the 30-minute aim.

| Release | Commit | Build files equal to | Databases |
|---|---|---|---|
| 1.0 | 89622fe | dd31047 | frozen layout, kit-update ECO |
| 1.1 | 5bf0f6b | c88cc78 | the two of 1.0 and the RA flag policy ECO |
| 2.0 | 883376b | 676b614 | the power respin on the updated kit |
| 2.1 | 1ba8d73 | cf346be | release 2.0 and its monitor mode ECO |
| 3.0 | not marked | (working build 4e75b03) | the 175 MHz layout of the release 2.1 function with the three RTL repairs |

| Work | State |
|---|---|
| RTL repairs: long RA options, the record of a first fragment whose hold fails, the APB answer across a core reset | done; each test failed on the RTL of 78b5c21 and passes now; the bench's twelve runs, coverage and mutants pass; laid out in run 23e |
| Release 2.1 sources folded into rtl/, model/, tb/, design.json and the interface; limits at 5.714 ns | done; the lock comparison passes in the working folder |
| Releases 2.0 and 2.1 from their commit (`make release-2.1`) | a clean checkout of commit b2de23b ran `make release-2.1` in 94 minutes: SIGNOFF PASS for releases 2.0 and 2.1 (30 checks each) and every own check (`runs/22_release21_rerun_excerpt.txt`); on this machine `make release-build-2.1` rebuilt release 2.1's DEF equal by content (md5 26483a13...) |
| Lockstep with release 2.1's RTL | release 2.1's RTL with the same three repairs applied; passes over 600,000 cycles (resets of each domain alone, APB traffic, one-bit CTRL writes of both bits, 33 shift stretches); fails on the bad case |
| Baselines | release 2.1 at 5.714 ns: 167 failing endpoints, 163 of them SRAM reads, worst -0.407 ns; power 84.53 mW (run 20a), the goal |
| SRAM clock advance (G3) | derived per macro type; SRAM clock branch aimed 1.60 ns ahead of each channel's earliest capture register on the tree's estimates; the clock check fails a pin below its type's figure (seen on release 2.1's layout) |
| Power levers (G1) | table reads only where used, three-entry window store, and the S12 and S13 hold entries left out since the pending buffer allocates in S12: estimated 10.5 mW; the faster layout alone cost 2.31 mW (run 21a) |
| Timing at 5.714 ns | met at every corner in both modes, no exception added, latency 16 |
| Ports (G4) | budgets in ns kept; no verdict register moved; the distance check fails on setup or hold, not on distance |
| Global route from the floorplan | 1,021 tracks over on release 3.0's first pass, 172 tracks in run 23e; not 0 (`tb/pending`) |
| Strip spare flip-flops' clock | a clock buffer beside each; the flip-flops arrive 2.133 to 2.682 ns at the slow corner, inside the 2.290 to 2.962 ns of the other registers; register skew 0.83 ns (0.590 ns in run 21e, 1.325 ns in release 2.0) |
| Spare AND2, MUX2, inverter within 300 um | every cell within 148.1 um (AND2), 151.4 um (MUX2) and 152.1 um (inverter) of an unused one; the spare cell check fails past 300 um |
| Monitor faults as sign-off faults | six committed; the bench catches five, the lockstep the sixth (`tb/pending`) |
| IR drop share (G5) | 1% for the block, stated in the specification and integration notes |
| Sign-off, views | whole sign-off of the working build: SIGNOFF OPEN, only the listed fault open; the release run and `make handoff` of release 3.0 not run |

Open:

- The first global route ends 172 tracks over the adjusted capacity on
  edges that all have free tracks (aim 0); the detailed router ends with no
  violation.
- The bench misses the monitor fault that reads the bit three cycles late
  at 5.714 ns; the lockstep catches it.
- Sign-off's RTL comparison leaves six compare points of the pending
  entries' count to random simulation, as in releases 1.1 and 2.1.
- The repaired netlist's clock tree has 21 levels and 2.39 to 2.83 ns of
  latency at the tree stage, against 20 levels and 2.08 to 2.53 ns for run
  21e's; why the tree builder pads to a later mean on this placement was
  not found.

## Targets and results

Frozen figures come from run 07b (commit 8d7c0c6; the same layout as the
clean sign-off of c9e3a83), ECO figures from run 08h (commit dd31047),
release 1.1 figures from run 10c (the working build of commit cad56d1),
release 2.0 figures from its release run (the clean checkout of commit
676b614, whose layout equals run 14e's), release 2.1 figures from its
release run (the clean checkout of commit cf346be,
`runs/19_release21_excerpt.txt`), whose databases equal those of the
working build's whole sign-off (`runs/17_signoff_excerpt.txt`), and release
3.0 figures from the working build's whole sign-off of commit 4e75b03
(`runs/23_signoff_excerpt.txt`).

| Target | Required | Frozen layout | ECO database | Release 1.1 database | Release 2.0 database | Release 2.1 database | Release 3.0 database |
|---|---|---|---|---|---|---|---|
| Core clock | 175 MHz (5.714 ns) from release 3.0, 155 MHz (6.45 ns) before; setup at slow 1.08 V 125 C with 5% OCV and 0.19 ns uncertainty | met: +0.294 ns | met: +0.156 ns | met: +0.100 ns | met: +0.328 ns | met: +0.328 ns | met: +0.307 ns |
| Hold | slow and fast corners, 50 ps uncertainty | met: +0.021 ns (fast) | met: +0.023 ns (fast) | met: +0.024 ns (fast) | met: +0.029 ns (fast) | met: +0.029 ns (fast) | met: +0.037 ns (fast) |
| APB clock, scan shift | 50 MHz, 25 MHz | met in modes func and shift, every corner | met | met | met | met; `scan_en` also timed in mode shift against the tester's protocol (setup +5.722 ns) | met; `scan_en` timed in mode shift against the tester's protocol (setup +5.279 ns) |
| Throughput | one window a cycle, 175 Mpps from release 3.0, 155 Mpps before | 155.04 Mpps (bench workload run) | same RTL, netlist equivalent | 155.04 Mpps, also with flag policies set | 155.04 Mpps (bench workload run) | 155.04 Mpps (patched bench), also with monitor set | 175.01 Mpps (bench workload run), also with monitor set |
| Verdict latency | fixed, at most 17 cycles | 16 cycles for every verdict, continuations included | same | same | 16 cycles for every verdict | 16 cycles for every verdict | 16 cycles for every verdict |
| Size | about 105,000 cells (estimate), 13 SRAMs; ceiling 210,000 | 53,395 cells synthesized at OPTION_SLOTS = 8 (the top of the range), 13 SRAMs; see the specification, section Operation | same netlist | 53,580 cells in the reference netlist (the patch adds 185) | 54,395 cells synthesized (the clock gates add about 600); 1,447 spare cells not counted | release 2.0's cells; 11 spare cells wired, none added | 61,149 cells synthesized (the power levers add about 4,600 and the repaired option walk about 2,000); spare cells not counted |
| Outline | 1.3 tall to wide, 62% starting utilization, at most 4,459,000 um2 | 1851.84 x 2407.86 um, 4,458,971 um2 | kept | kept | release 1.1's, kept; 63.2% starting utilization in it | release 2.0's, kept (frozen check) | release 2.1's, kept (frozen check) |
| Static IR drop | 1% per rail from release 3.0 (the block's share of 2%), 2% before | 0.119% (1.43 mV), from the chip's TopMetal2 feed points, at 93.07 mW | 0.171% (2.05 mV) at 95.27 mW | 0.171% (2.05 mV) at 95.61 mW | 0.085% (1.02 mV) at 79.77 mW | 0.085% (1.02 mV) at 79.77 mW | 0.095% (1.14 mV) at 80.16 mW |
| Grid current | the kit's DC limits | worst 34% of the limit | worst 34.5% | worst 34.5% | worst 38.9% (Metal1) | worst 38.9% (Metal1) | met: worst 55.5% of the limit (Metal1) |
| Hold buffers | under 2% of cell area | 1.91% | 1.64% | 1.63% | met: 0.51% (964 buffers; aim 1.0%) | met: 0.51%; no spare used for hold | met: 0.75% (1,501 buffers; aim 1.0%) |
| Electrical, clock slew | Liberty limits, 150 ps at clock pins (typical) | met; 61.9 ps | met; 83.5 ps | met; 90.1 ps | met; 132.6 ps | met; 129.6 ps | met; 138.3 ps |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | as required | as required | as required | as required | as required | as required |
| DRC, LVS | the kit's decks, no waiver | DRC 0 markers, LVS clean (SRAMs as the kit's black boxes; the kit's extra rules not run) | same | same | same | same | same |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100.0% lines, 99.4% branches; 30 of 30 and 20 of 20 caught | same | 100.0% lines, 99.4% branches; 30 of 30 and 20 of 20 caught | 100% lines, 98.6% branches; 30 of 30 and 18 of 20 caught (bars 26 and 14); a bench patch catches one survivor, the other leaves the age of a freed entry, which no output reads | 100% lines, 98.6% branches on the patched RTL; 30 of 30 and 19 of 20 caught | 100% lines, 98.1% branches; 30 of 30 and 19 of 20 caught |
| Banned cells, equivalence | none in the ECO; equal to the frozen netlist | | none; equivalent (equivalence checking and sign-off's equiv) | none; equal to the patched RTL and to its reference netlist (equivalence checking and sign-off's equiv) | none; equal to the head's RTL (CI); lockstep with release 1.1's RTL | none; equal to the patched RTL (equivalence checking) and to its reference netlist (sign-off's equiv) | none; equal to the RTL (equivalence checking and sign-off's equiv); lockstep with release 2.1's RTL, the same repairs applied |
| Workload power | release 3.0: at most 84.53 mW (release 2.1's layout at 5.714 ns, same run and corner) under the ceiling of 90.0 mW; release 2.0: at most 86.0 mW | 93.07 mW | 95.27 mW | 95.61 mW | met: 79.77 mW | met: 79.77 mW | met: 80.16 mW |
| Spare cells | about 75 groups, every cell within about 140 um; from release 3.0 an unused AND2, MUX2 and inverter within 300 um | | | | 73 groups and 52 strip groups, 1.46% of cell area at placement; worst cell 132.6 um | 11 used in 5 groups; 68 full and 52 strip groups whole; every cell within 132.6 um of an unused spare | 73 groups and 52 strip groups, each strip group with an AND2, MUX2 and inverter; every cell within 129.4 um of a spare and within 152.1 um of an unused AND2, MUX2 and inverter |
| Unchanged part | outside the listed edits, the kit-update ECO netlist | | | structural comparison passes: 209 cells added, 20 pins moved as listed, no cell moved or resized | ports, pins, pin order and outline as release 1.1 (frozen check) | base layers, clock tree, ports, pins, pin order and outline as release 2.0 (frozen check); Metal1 to Metal5 and Via1 to Via4 change | ports, pins, pin order and outline as release 2.1 (frozen check) |

## Release 2.1

Release 2.1 adds a log-only monitor mode to release 2.0 by a metal-only ECO
from its spare cells (Specification, section Release 2.1: monitor mode by a
metal-only ECO). Release 2.1 is commit 1ba8d73; its build files equal those
of commit cf346be, from which `make release-2.1` builds and signs off both
databases under `build/release/2.1`. A clean checkout of cf346be with an
empty build folder and an empty `HOME` built release 1.1's databases and
release 2.0's side by side (27 minutes), then ran `make signoff
SIGNOFF_FLAGS=--release`, which signs off both databases with the release
bars and runs their own checks (84 minutes in all): SIGNOFF PASS for
release 2.0 and for release 2.1, 30 checks each and nothing pending (lock,
rebuilt, levels and faults not applicable; the record check passed), and
every own check passed, the ECO's start check, layer comparison,
used-spares list and both equivalences included. Its DEFs equal the working
build's by content (release 2.0 33a25b66..., release 2.1 26483a13...). The
lines are in `runs/19_release21_excerpt.txt`.

The ECO starts only from a release 2.0 database whose DEF and GDS layers
equal those recorded from a clean build of 676b614, and it wires eleven
spare cells of five groups (the monitor register, its write select, the
CTRL read-back, the ID revision and the verdict gate, with two repeaters):
no cell added, moved or resized, no spare used for hold, only Metal1 to
Metal5 and Via1 to Via4 changed (Run record, Release 2.1). Its netlist is
proved equal to the patched RTL, and to a reference netlist made of the
release 2.0 synthesis with the same edits.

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
with release 2.1's twelve (every release 1.1 run still leads one) and its
rejection of a dropped run; the bench's rejection of an inverted fragment
valid bit; the lockstep simulation of release 2.1's RTL, with the same
repairs applied, against the head's and its rejection of a gate without its
ageing term; the APB answer check across core resets and its rejection of
the slave of commit dbc0c20; the kit update and its
rejection of a bad technology LEF; synthesis and the equivalence of its
netlist with the RTL; the layout flow through detailed routing and the flow
check (unmatched constraints, unconstrained endpoints, macros, supplies,
unrouted nets, router violations, the first global route's overflow,
negative slack) with its rejection of a bad layout; the floorplan check,
which compares every pin with the pin list, and its rejection of a bad
floorplan; the sign-off command's early check of the placed design; the
spare cell check on the placed and the final layout and its rejection of
bad spare cells; the equivalence of the final netlist with the RTL; the last
repairs on the sign-off extraction (`make hold`) and the equivalence of
their netlist; the banned-cell check and its rejection; the hold share; the
clock figures of the final layout with the SRAM clock advance check; the
verdict register distances; the scan shift simulation through all 17
chains, which also fails on a flip-flop off every chain; the four-state
reset check; and each own check's rejection of its bad input. The function
checks run beside the layout chain (6 and 8 threads). `.ci/run` on a clean clone of commit 683bdf7 with an empty `HOME` passed `make check`, 33 steps, in 1,806 seconds (30.1 minutes), just over the aim of 30 minutes; the layout flow step took 465 s and the last own checks' rejections 595 s.

| Target | What it does |
|---|---|
| `make check` | the checks of every landing |
| `make synth` | synthesis to `build/synth/rag_guard.v` on the updated kit |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `gds` | the layout flow, each stage redone only when its inputs change (`grt` stops after global routing) |
| `make hold` | the last repairs of the routed design on the sign-off extraction, which give the release 3.0 database |
| `make signoff` | the whole sign-off of the release 3.0 database and its own checks; release 2.1's database is built from its commit first, for the frozen check |
| `make handoff` | the views of release 3.0 for the chip top |
| `make release-2.1`, `release-1.1`, `release-1.0` | a release commit's files extracted under `build/release/`, built and signed off there with the release bars (`release-build-NAME` builds only); 2.1's commit holds releases 2.0 and 2.1, 1.1's releases 1.0 and 1.1 |
| `make endpoint-groups ENDPOINT_VARIANT=NAME` | every failing setup endpoint of a final layout at the slow corner, grouped by kind and stage |
| `make sram-read SRAM_READ_LAYOUT=DIR`, `make sram-advance` | the SRAM read paths of a routed layout, and the clock advance that each macro type needs |
| `make clocks-final`, `make clocks-signoff` | the clock figures with the SRAM clock advance check, on the flow's or sign-off's extraction |
| `make port-distance` | each verdict pin's register, its distance from the pin, and the output's setup and hold slack |
| `make power-breakdown POWER_DIR=... POWER_DEF=...` | sign-off's power by group and unit |
| `make setup` | the setup repair of release 2.1's database at 5.714 ns (run record, Release 2.1 power at 5.714 ns) |
| `make pin-list` | the pin list, from release 1.1's final database |
| `make bench-runs`, `make lockstep` | the bench runs against release 2.1's, and release 2.1's RTL, with the same repairs, against the head's in lockstep |
| `make apb-answer` | the APB read answer held from the acknowledge to the pclk half's load, over core resets at every clk cycle between them |
| `make correlation` | the flow's slack per mode and corner beside sign-off's extraction |
| `make picture` | the layout picture |
| `make bench` | the testbench's twelve runs in the simulator |
| `make own-checks` | scan shift, reset X check, lockstep with release 2.1, APB answer check, hold-buffer share, grid current density, spare cells, SRAM clock advance and verdict register distances on sign-off's extraction |

`build/` holds every output and is never committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: pipeline, units, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, verdicts, reason codes, and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | the chip team's notes: outline, pins, supply feed, clocks, budgets, test, views |
| [doc/pin_map.rst](doc/pin_map.rst) | the pin map by edge, generated from the frozen database |
| [runs/](runs/) | the record of each run that decided something, and `table.csv` of all layout runs; release 1.1 in `runs/10_flags_eco.rst`, release 2.0 in `runs/12_power_breakdown.rst` to `runs/14_hold_and_channels.rst`, release 2.1 in `runs/17_monitor_eco.rst` and `runs/18_scan_enable.rst`, release 3.0 in `runs/20_power_baseline.rst`, `runs/21_release30_layout.rst` and `runs/23_rtl_repairs.rst` |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |
| [tb/pending](tb/pending) | every item not yet met, with its figure |
