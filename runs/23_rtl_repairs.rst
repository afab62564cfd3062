RTL repairs and their layout
============================

Three defects of the release 3.0 RTL were repaired together and laid out
in one new run of the head's flow, from synthesis to the hold stage, on
the updated kit with eight threads. The interface states the repaired
rules (Interface, sections RA options and holds, Fragments and Resets).

Defects and tests
-----------------

Each test was run first on the RTL of commit 78b5c21 and failed there, then
on the repaired RTL, where it passes.

============================== ================================================ ====================================================
Defect                         Test                                             Before the repair (78b5c21)
============================== ================================================ ====================================================
An option longer than a        options run: an RDNSS option of eight servers    ``got hold HOLD_OPTIONS tag 3/1 resume 64, expected
window held at its own offset  ahead of a prefix option, E = 232               hold HOLD_OPTIONS tag 2/1 resume 200``; the
in every continuation                                                           continuation held at 64 again
First fragment dropped         pending run: 64 entries held with AGE 0, then    ``handle 0ae3 got pass OK, expected drop PENDING``;
PENDING at allocation records  a first fragment and two later fragments        ``counter 158 (class 2 port 30) read 0, expected 1``
nothing
Core reset rewrites an APB     ``make apb-answer``: 8 clock phases, 13 reset    ``APB ANSWER FAIL 32 failures``, e.g. 52414728/0 at
answer that pclk is taking     times each, answer registers held from the       the acknowledge became 00000000/1 before the pclk
                               acknowledge to the pclk load                     half loaded them
============================== ================================================ ====================================================

The third defect shows only as an error at the ports in a zero-delay
simulation, so its check is an assertion on the answer registers, kept as
an own check with the slave of commit dbc0c20 as its bad input. After the
repairs the bench's twelve runs pass in 23.8 s, and the lockstep against
release 2.1 passes over 600,000 cycles once the same repairs are applied
to release 2.1's RTL (``checks/lockstep_repairs.patch``), since they change
outputs on purpose.

Causes and repairs
------------------

The option walk jumped an option whose end lay past the window to itself,
so a continuation, which starts at that option, ran out again. Only a
prefix-information option is read by a slot, so any other option now takes
its slot unread and the walk moves on to its end; S8 finds the option that
left the window and resumes past it. A prefix option whose length is not 4
is malformed wherever it ends.

The record of a first fragment was decided in S11, while a hold became a
PENDING drop only at the allocation in S14. The pending buffer now
allocates in S12, straight from ``s11_hold_entry``, and the record in S12
takes the failed hold as a PENDING drop. The 128 hold-entry flip-flops of
S12 and S13 are gone.

The core reset cleared the APB acknowledge, so the still-raised request was
answered again with zero data and an error while the pclk half could be
loading the first answer. The acknowledge is now reset by the APB reset
only, like the idle flag.

Layouts
-------

===== ============================================================ ========= ========= =========== ======== =======
Run   Change                                                       First GR  Tree      Flow setup  Hold     Hold
                                                                   overflow  latency   (routed)    stage    stage
                                                                   (tracks)  (ns)                  setup    hold
===== ============================================================ ========= ========= =========== ======== =======
23a   repaired RTL, flow as run 21e (SRAM advance aimed 1.25 ns)   206       2.82-3.27 -0.34       -0.35    +0.02
23b   aim 1.45 ns; capture flops followed through up to two        992       2.53-2.97 +0.30       +0.08    +0.03
      gates of any kind
23c   aim 1.45 ns; only through two gates of two inputs            220       2.79-3.25 -0.04       not run  not run
23d   aim 1.45 ns; through up to four gates that include a select  198       2.39-2.83 +0.05       +0.05    +0.03
23e   aim 1.60 ns, as 23d                                          172       2.39-2.83 +0.31       +0.13    +0.04
===== ============================================================ ========= ========= =========== ======== =======

The tree latency is the tree builder's own figure at the slow corner. The
flow's setup is its worst slack after the detailed route, on its own
extraction; the hold stage times the sign-off extraction.

Run 23a failed 55 endpoints, all SRAM reads: the pending buffer's read
data (7, worst -0.343 ns), the prefix banks (41, -0.207 ns) and the
fragment ways (7, -0.118 ns). Two causes:

* The pending buffer's register ``p2_entry`` takes a select between the
  macro and its write queue, so the capture step left it to the placer.
  With the write-queue slots now loaded from ``s11_hold_entry``, the
  register of ``A_DOUT[51]`` stood at x = 994 um while its pin is at
  x = 1,696 um, and a NAND2 of the select drove 0.10 pF in 0.43 ns. The
  capture step now follows a DOUT net through up to four gates, inverters
  included, when one of them is a select, and puts the gates in the rows
  behind the flop. Following chains of inverters alone as well (run 23b)
  moved 201 more table captures into the channels and took the first
  global route to 992 tracks, so those stay where the placer puts them.
* The SRAM branch is aimed on the tree's placement estimates. On this
  netlist the routed capture registers came earlier than those estimates,
  so the aim of 1.25 ns gave 1.02 to 1.14 ns. In run 23d, aimed at 1.45
  ns, the prefix banks realized 0.99 to 1.06 ns over their earliest
  capture register and the other macros 1.27 to 1.35 ns; the prefix
  banks' capture registers came 0.39 to 0.46 ns earlier than estimated.
  Run 23e aims at 1.60 ns and realizes 1.29 to 1.33 ns on the prefix
  banks and 1.43 to 1.61 ns on the others (``make clocks-final``).

More advance only shortens the SRAM input paths, whose slack stood above
0.35 ns in run 23d, and lengthens the read data's hold.

The tree of runs 23a and 23c has 24 levels, that of 23b 22 and that of
23d and 23e 21, against 20 for run 21e's netlist, which the same flow on
this machine rebuilt with its first global route of 233 tracks and routed
setup of +0.25 ns, as in run 21e. The repaired netlist places differently,
and the tree builder pads its branches to a later mean; why it does so on
one placement and not another was not found.

In run 23e the worst paths on the flow's extraction are SRAM reads at
+0.311 ns (the prefix banks and the pending buffer), followed by the new
resume logic of the option walk (``s7_start`` to ``s8_opt_resume``) at
+0.341 ns. The slow-corner register arrivals span 2.136 to 2.973 ns, with
the strip spare flip-flops at 2.136 to 2.689 ns, inside that span.

Sign-off
--------

The working build of commit 4e75b03 (run 23e) ran ``make signoff
SIGNOFF_FLAGS=--record`` in 69.6 minutes: SIGNOFF OPEN with 29 checks
passed and only the listed monitor fault open, and every own check passed
(``runs/23_signoff_excerpt.txt``).

================================ ============== ==============
Figure                           Run 21e        Run 23e
================================ ============== ==============
Setup, slow corner               +0.244 ns      +0.307 ns
Hold, fast corner                +0.026 ns      +0.037 ns
Workload power                   77.31 mW       80.16 mW
Clock power                      not taken      21.50 mW
Static IR drop                   0.120%         0.095%
Clock slew at the clock pins     84.8 ps        138.3 ps
Register skew, slow corner       0.590 ns       0.83 ns
Hold buffers                     0.18%          0.75%
Synthesized cells                59,167         61,149
Cell area                        1,809,833 um2  1,842,977 um2
First global route overflow      233 tracks     172 tracks
================================ ============== ==============

Power rose by 2.85 mW, within the goal of 84.53 mW. Its breakdown was not
taken. The repairs' own logic is small (about 2,000 cells in the option
walk, less the 128 hold-entry flip-flops), and the deeper clock tree, with
its larger skew, slew and hold share, is the likelier part of the rise.

