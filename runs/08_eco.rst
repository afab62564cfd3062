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
violations that the bounded route left. For the ECO they run with the
settings of the section Last repairs in the full channels. The whole ECO
took 14 minutes on 8 threads (run 08h, the frozen hold stage included).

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

Last repairs in the full channels
---------------------------------

08f's sign-off failed four items, all in two full table SRAM channels:
setup -0.254 ns on ``u_pfxtable.u_pfx_bank3.u_macro/A_DOUT[24]`` to
``s8_pfx_row[216]``, that output's load at 141 fF against 64 fF, five clock
pins of ``s8_pfx_row[295:299]`` at up to 230.8 ps against 150 ps, and one
M1.e marker at the lower-left corner of ``u_pfx_bank4``. The buffer that
the last repairs put at ``A_DOUT[24]`` was legalized 260 um away into the
next channel, since the rows along the SRAM pins are full. The five clock
pins hang on one leaf in two channels 265 um apart, and the stage gave the
far sinks of a leaf one buffer at their mean place. The marker was a
Metal1 wire of the last repairs' route 0.18 um below the SRAM's edge. The
router holds the minimum spacing of 0.18 um to an obstruction, where the
rule asks 0.22 um beside the SRAM's wide Metal1.

The ECO's last repairs now differ from the frozen database's in four
settings of ``make eco`` (``ECO_HOLD_ARGS``). ``make hold`` is unchanged,
and the frozen DEF stays equal by content
(b87da629ff416944c1852344b867b5da, before and after).

* The far clock sinks of one leaf are grouped within 100 um, with one
  buffer a group.
* Each new buffer goes on the free row site nearest its aim and is held
  there. SRAMs and their halos stay closed. The empty middle of a channel,
  a keep-out of the floorplan, counts as free, and the buffer's site is
  cut out of it.
* A Metal1 ring of 0.04 um around each SRAM is in place during every route
  of the ECO and removed before the database is written.
* ``eco/repeater_place.tcl`` moves one repeater beside its loads (run 08h).

=== =============================================== =========================================
Run What changed                                    Sign-off
=== =============================================== =========================================
08g sink groups, buffers on the nearest free site,  setup, load, clock slew and DRC pass; one
    Metal1 ring                                     pin over its slew limit,
                                                    ``load_slew40090/A`` 2.744 ns against
                                                    2.507 ns (slow)
08h as 08g, with ``eco/repeater_place.tcl``         SIGNOFF PASS, 30 checks
=== =============================================== =========================================

In 08g the load buffer of ``A_DOUT[24]`` stood 14 um from the pin, the far
register ``s8_pfx_row[299]`` had a buffer 6 um away, and the four registers
by the leaf's driver had their own. The hold stage's route started with 130
violations, the ring's included, and ended with none.

08g's new miss was already in the ECO's main route. The net from
``load_slew44860`` under ``u_pfx_bank4`` to ``load_slew40090``, which stands
in the channel above ``u_pfx_bank3`` while its loads lie west of the SRAM
column, reached that channel only round the east end of the SRAMs and over
the top of the core, 4,976 um against 1,147 um in the frozen layout. The
buffer at its driver met the load limit but left 2.744 ns of slew at the
far end. In 08h the repeater stands beside its loads (979.20, 1,867.32 um)
and the net is 639 um long. The Metal1 ring changed nothing in the main
route, whose DEF equals 08f's by content (ac09b9a10bf27f30db35f586203d4287).

The ECO database (run 08h)
--------------------------

The whole sign-off run on the updated kit (``make signoff-eco
SIGNOFF_FLAGS=--record``, commit dd31047) gave SIGNOFF PASS with 30 checks
passed and nothing pending. The verdict lines are in
``runs/08_signoff_excerpt.txt``. The own checks passed too (scan shift
through 17 chains, the four-state reset check, hold share 1.64%, grid
current), as did ``make banned-cells`` (none of 9 banned masters among
199,137 components), ``make macro-placement`` (13 SRAMs as frozen) and
``make equiv-eco`` (equivalent to the frozen netlist). The picture
``runs/08_layout.png`` shows the ECO layout (``make picture
PICTURE_DEF=build/flow/results/ihp-sg13g2/rag_guard/eco/6_final.def``).

=============================== ================== ==================
Figure, sign-off                Frozen (run 07b)   ECO (run 08h)
=============================== ================== ==================
Kit                             installed          updated
Setup, slow / typ / fast        +0.294 / +2.036 /  +0.156 / +2.032 /
                                +2.360 ns          +2.339 ns
Hold, slow / typ / fast         +0.144 / +0.070 /  +0.092 / +0.062 /
                                +0.021 ns          +0.023 ns
Cells swapped                                      33,254
Cells added, beyond the swap                       1,207
Cells resized, beyond the swap                     608
Cells moved                                        20,986
Nets routed again               none               46,154 of 76,602
Hold cells, share               3,145, 1.91%       3,062, 1.64%
Cell area                       1.684 mm2          1.715 mm2 (+1.8%)
Utilization                     65.5%              66.2%
Clock slew, worst (typ)         61.9 ps            83.5 ps
``clk`` latency, skew (slow)    2.298, 0.481 ns    2.225, 0.691 ns
SRAM clock advance (slow)       0.377 to 0.572 ns  0.336 to 0.456 ns
Port register skew              0.138 ns           0.108 ns
Static drop, worst rail         0.119%             0.171%
Power, workload                 93.07 mW           95.27 mW
DRC markers                     0                  0
=============================== ================== ==================

The ``clk`` skew of the ECO rests on the five registers behind the new sink
buffers, at 2.762 to 2.789 ns (slow), where the next latest register
(``u_pending.s1_bypass``, behind the frozen layout's sink buffer) is at
2.505 ns and the rest at 2.399 ns or less. The clock figures come from
``make clocks-signoff CLOCK_VARIANT=eco`` on sign-off's extraction. The
nets routed again are those whose wires the ECO's main route destroyed
(the stage's own count), and the sign-off command counts 59,686 nets
rerouted in all.

The S5 to S6 window stage, 0.153 ns apart at the fast corner in the frozen
layout, is 0.089 ns apart in the ECO database, with its worst hold at
+0.048 ns.

Not checked
-----------

``eco/repeater_place.tcl`` names one instance of this database. It is a
patch for this ECO, like ``eco/clock_trunk.tcl``, and not a rule of the
last repairs. The ring and the buffers on free sites were not tried on the
frozen database, which stays as it was signed off.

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

Commit dd31047 (run 08h) was checked out anew in the same way: ``.ci/run``
passed 23 steps in 30 minutes, the ECO in 15. Its files equal those of
the working build by content:

======================== ==================================
File                     Both builds
======================== ==================================
hold/6_final.def         b87da629ff416944c1852344b867b5da
eco/6_final.def          43da14018bc39918a06fc4dad3ad4bd2
eco/6_final.v            9e9b803e3b5efd3e8bb7be303791bfec
======================== ==================================
