Kit-update ECO
==============

The kit update is applied to the frozen database of run 07b as a scripted
stage (``make eco``). ``eco/kit_update.tcl`` writes the updated kit under
build/kit/ from the installed one on every run: capacitance x 1.12 on Metal1
to Metal5 and x 1.08 on TopMetal1 in both entries of each layer of the
technology LEF and in every row of those layers in the extraction rules
(932 rows), and the banned cells read from the Liberty with their allowed
forms. It fails when an expected layer or entry is missing or unchanged
(``make kit-bad-caught``).

``flow/kit_eco.tcl`` then works on a copy of the frozen database, with
sign-off's extraction of the frozen layout under the updated rules:

1. Every banned instance is swapped in place for its allowed form.
2. The patch ``eco/clock_trunk.tcl`` removes one single-fanout buffer of the
   S6 window stage's clock trunk (run record Closure of the frozen layout,
   ECO trial).
3. A cell that grew keeps its place where the sites to its right are free,
   or moves left by its growth where those are free; the rest is left to
   the legalizer.
4. Design rules, setup (0.05 ns margin) and hold (0.02 ns) are repaired with
   the banned cells out of use, and the cells are legalized.
5. Design rules and setup are repaired once more on the legal placement,
   since legalization moves some cells out of the full SRAM channels.
6. Only the nets whose pins moved, changed shape or changed connection lose
   their wires. A whole global route gives their guides, the detailed
   router keeps every other wire, and the route is bounded to 8 rounds.
7. ``flow/route_fix.tcl`` repairs antennas, goes on with the route for 8
   more rounds and fills the layout.

The last repairs of ``make hold`` (hold, far clock pins, drivers over their
load) then run on sign-off's extraction of the routed ECO with the updated
rules, the banned cells again out of use, and their route closes the
violations that the bounded route left. The whole ECO took 19 minutes on
8 threads (run 08f).

Routing attempts
----------------

=== ================================================= ============ ==========================
Run What changed                                      Hold buffers Detailed route
                                                      added
=== ================================================= ============ ==========================
08a every wire destroyed, cells legalized freely      1,982        3,409 violations, did not
                                                                   close
08b only changed nets' wires destroyed, swapped cells 1,982        540 to 700 after 30
    grown in place                                                 minutes, stopped
08c as 08b, incremental global route                  1,982        stopped in its first
                                                                   iterations
08d as 08b, with the S6 trunk patch                   270          14 to 23 from the 17th
                                                                   minute on, stopped
08e as 08d, route bounded, then the nets in           270          15 grew to 174 to 241,
    violation and then all nets within 10 um of them               19 to about 300 (dropped);
    routed again                                                   the last repairs closed
                                                                   the route; sign-off run
08f as 08d, repairs again after legalization, route   301          166 after 8 rounds, 124
    bounded by rounds                                              after 8 more, 0 after the
                                                                   last repairs; sign-off run
=== ================================================= ============ ==========================

The violations of 08a to 08e gathered at the west mouths of the table SRAM
channels (x = 1,000 to 1,300 um), where the global router saw up to 204% of
the tracks in use (GRT-9011), and on Metal5 over the edges of
``u_pfx_bank4`` and ``u_src_way0``. The router's own diagnosis named the
wires over ``u_pfxtable.u_pfx_bank4`` (DRT-9984). The swap grows the cells in
the channels, which are full, so the legalizer moved them out, up to 316 um
(``clkbuf_9_465__f_scan_en``), and their nets then run along the channels.
With the S6 trunk patch the ECO adds about 1,200 cells in place of 2,061.

08e's sign-off run failed on 20 SRAM input pins over their slew limit
(worst ``u_pfx_bank4`` ``A_DIN[31]``, 1.44 ns), three SRAM outputs over their
load, setup -0.215 ns, hold -0.116 ns, five clock pins at up to 471.5 ps and
two DRC markers (M1.e), all in the same channels. A buffer with 0.25 pF and
0.8 ns of slew ahead of an SRAM capture flop, left where legalization had
moved the flop, led to the second round of repairs in 08f.

The ECO database (run 08f)
--------------------------

The whole sign-off run on the updated kit (``signoff run
signoff/rag_guard_eco.toml -j 8 --record``) passed 26 checks and failed four:

* slack: setup at the slow corner -0.254 ns on one end,
  ``u_pfxtable.u_pfx_bank3.u_macro/A_DOUT[24]`` to ``s8_pfx_row[216]``
* electrical: the same SRAM output drives 141 fF against 64 fF
* clocks: five clock pins of ``s8_pfx_row[295:299]`` at up to 230.8 ps
  against 150 ps at the typical corner
* drc: one M1.e marker at (1062.20, 1662.53), the lower-left corner of
  ``u_pfxtable.u_pfx_bank4``

All four come from the last repairs in the full channels. The stage put a
buffer at ``A_DOUT[24]`` (71 fF on its first extraction), and the legalizer
placed it 260 um away in the next channel, so the output now drives a longer
wire than before. The five clock pins hang on one leaf in two channels
265 um apart (``s8_pfx_row[299]`` at y = 1,916 um, the rest at 1,651 um);
the stage gives the far sinks of a leaf one buffer at their mean place, which
served the frozen layout's single far sink but not two clusters. These are
listed in the pending file, and the ECO database is not signed off. A run
of the slack, clocks and electrical checks with those rows
(``--only slack,electrical,clocks``) gave OPEN for each; the DRC row was not
run again. The verdict lines are in ``runs/08_signoff_excerpt.txt``.

Equivalence, the banned cells and the SRAM placement pass: the sign-off
command's equiv and frozen checks, ``make equiv-eco`` (equivalent to the
frozen netlist in 2 s), ``make banned-cells`` (none of 9 banned masters
among 199,101 components), ``make macro-placement`` (13 SRAMs as frozen).
The own checks pass on the ECO layout: scan shift through 17 chains, hold
share 1.64%, grid current at most 34.5% of the limit.

=============================== ================== ==================
Figure, sign-off                Frozen (run 07b)   ECO (run 08f)
=============================== ================== ==================
Kit                             installed          updated
Setup, slow / typ / fast        +0.294 / +2.036 /  -0.254 / +2.032 /
                                +2.360 ns          +2.339 ns
Hold, slow / typ / fast         +0.144 / +0.070 /  +0.094 / +0.062 /
                                +0.021 ns          +0.023 ns
Cells swapped                                      33,254
Cells added, beyond the swap                       1,206 (301 hold)
Cells resized, beyond the swap                     608
Cells moved                                        20,986
Nets routed again               none               46,154 of 76,602
Hold cells, share               3,145, 1.91%       3,062, 1.64%
Cell area                       1.684 mm2          1.715 mm2 (+1.8%)
Utilization                     65.5%              66.2%
``clk`` latency, skew (slow)    2.298, 0.481 ns    2.225, 0.579 ns
SRAM clock advance (slow)       0.377 to 0.572 ns  0.337 to 0.456 ns
Port register skew              0.138 ns           0.108 ns
Static drop, worst rail         0.119%             0.171%
Power, workload                 93.07 mW           95.27 mW
DRC markers                     0                  1 (M1.e)
=============================== ================== ==================

The S5 to S6 window stage, 0.153 ns apart at the fast corner in the frozen
layout, is 0.088 ns apart in the ECO database, with its worst hold at
+0.049 ns before the ECO's hold buffers.

Not checked
-----------

The last repairs were not changed for the ECO's findings (a buffer for each
far clock sink, and a load buffer kept near its pin), since the stage is
shared with the frozen database. The ECO's route was judged by its own
counts and sign-off, with no layout picture.

Repeatability
-------------

Commit 908632b was checked out anew and run through ``.ci/run`` with an
empty build folder and ``HOME`` (23 steps passed in 36 minutes, the ECO in
16). Its ECO files equal those of the working build by content, with the
``DATE`` line left out:

======================== ==================================
File                     Both builds
======================== ==================================
eco_route/6_final.def    ac09b9a10bf27f30db35f586203d4287
eco/6_final.def          15501853b479efbb59d8d85e724a112d
eco/6_final.v            6325421d21ce65731d3697d94769c313
======================== ==================================

The route is bounded by rounds and not by time for that reason.
