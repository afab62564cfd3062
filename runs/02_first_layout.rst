First layout at full size
=========================

The netlist of the trial synthesis (53,378 cells with the 13 SRAMs) went
through the whole flow to GDS at 155 MHz, with the outline computed from it
and the SRAM columns of the plan: face-to-face pairs with 60 um channels and
10 um between backs. ``make gds`` takes about three minutes from a clean
checkout once synthesis is done. The figures below come from ``make gds``,
``make timing TIMING_STAGE=3_place``, ``make check-floorplan`` and ``make ir``,
and the hold buffer counts from the final database.

Outline
-------

The outline step counts the cells that stand after the scan swap: synthesis
buffers are left out (the floorplan removes them), each flip-flop grows to its
scan twin, and each tied pin gets its own tie cell as the floorplan's tie
repair makes it.

=============================== ======================================
Figure                          Value
=============================== ======================================
cells after the scan swap       1,281,257 um2
of which scan growth            247,092 um2 (17,023 flip-flops)
macros                          1,177,914 um2
core                            1,831.20 x 2,385.18 um
die                             1,851.36 x 2,407.86 um, 4.458 mm2
die aspect                      1.301
utilization after the swap      62.0% (floorplan check)
utilization placed              62.3% (ties shared, repair buffers in)
table column, back-end column   1,349.0 um, 605.3 um
between the columns             430.9 um
=============================== ======================================

Pin channels
------------

The first global routes failed on the channel of ``u_pfx_bank4`` and
``u_src_way0``. Every net of a channel between two SRAMs leaves through the
channel's west end, on Metal3 and Metal5 alone, and the placer had filled the
channel with logic::

   [WARNING GRT-1285] 442 nets must cross the edge of the area from
   (1058.4, 1591.2) to (1851.4, 1663.2) um, but at these settings the router
   counts 248 tracks across it, so the route can't finish.

Counting the nets across the end showed where the demand came from. With a
fence that held only the capture flops and the tie cells, the capture flops'
own clock, scan enable and reset nets still crossed (77, 35 and 20 nets),
because clock and repair buffers cannot join a fence, and the router merged
the tie cells of the BIST pins into shared ones outside the channel. A
density limit on the channel (30%) was taken as a full blockage, so every
capture flop moved out and the region between the columns overflowed
instead. Each SRAM with a channel of its own (45 um) still asked for 314 nets
across 229 tracks.

What routed: a blockage over the middle of each channel between two SRAMs,
leaving a 12 um strip along each row of pins for the capture flops and tie
cells, tie cells of SRAM pins marked do-not-touch, and global-route
adjustments of 0.5 on Metal2 and 0.3 on Metal3 in place of 0.65 and 0.5.

=============================================== ========= ====== ============
Channels                                        Nets      Tracks Global route
=============================================== ========= ====== ============
open, adjustments 0.65 and 0.5                  442       248    failed
open, adjustments 0.5 and 0.3                   442       278    failed
fence of capture flops and ties                 426       278    failed
density limit 30%, 80 um (between the columns)  1,880     1,029  failed
own channel for each SRAM, 45 um                314       229    failed
middle blocked, 12 um strips                    fit       278    routed
=============================================== ========= ====== ============

Timing
------

Placed, with ideal clocks and before any timing repair (the flow repairs
after the clock tree), at the slow corner for setup and the fast corner for
hold:

============== ========= ========= ========= =========
Stage          Setup WNS Setup TNS Hold WNS  Hold TNS
============== ========= ========= ========= =========
placed         -0.537    -50.559   -0.512    -23.192
clock tree     0.000     0.000     0.000     0.000
routed, final  0.000     0.000     0.000     0.000
============== ========= ========= ========= =========

The worst placed paths are the test-mode bypass of the core reset synchronizer
into the reset pins (recovery, -0.54 ns), which the flow times only because
``test_mode`` is free in its constraints, and the pending buffer's read data
and the fragment way words (-0.13 ns)::

   u_counters.counter_valid[224]$_DFFE_PP0P_/RESET_B   5.95   6.49   -0.54 (VIOLATED)
   u_pending.p2_entry[42]$_DFF_P_/D                    5.91   6.04   -0.13 (VIOLATED)
   u_fragtrack.s13_way0_word[21]$_DFF_P_/D             5.93   6.03   -0.09 (VIOLATED)

After the routed extraction the worst setup slack is 0.21 ns and the worst
hold slack 0.27 ns, and the clock ``clk`` would run at 6.24 ns. The clock tree
of ``clk`` has 16,948 sinks, 17 levels and a latency of 0.88 to 1.85 ns, with
the SRAM clock pins at the early end. Hold repair added 1,657 buffers.

Routing and power
-----------------

Global routing used 32% of the tracks (Metal2 38%, Metal3 32%, Metal4 38%,
Metal5 25%) and cleared its overflow in the incremental passes. Detailed
routing ended with no violations. The vectorless power estimate at the slow
corner is 141 mW, and the static drop fed over the TopMetal1 straps is 0.69%
on VDD and 0.75% on VSS.

Hold buffers
------------

The hold buffers take 2.06% of the cell area (3,264 buffers, 33,497 um2, fill
left out), over the 2% that the kit-update requirements allow. They sit on
data pins (2,097), scan inputs (990) and SRAM inputs (44), half placed with
the clock tree and half with the global routes. A bound on the tree's skew
cuts them, but routed setup then fails:

================== ============== ============ ============ ===============
Tree               clk latency    Hold buffers Share        Routed setup WNS
================== ============== ============ ============ ===============
no bound (flow)    0.88 to 1.85   3,264        2.06%        0.00 (+0.21)
skew within 0.15   1.82 to 1.99   1,872        1.46%        -0.14
skew within 0.4    1.76 to 2.15   1,775        1.27%        -0.12
skew within 0.6    1.54 to 2.12   1,880        1.42%        -0.36
================== ============== ============ ============ ===============

A hold margin of 0.05 ns in place of 0.1 ns left 1.97% after global routing.

Open
----

* Hold buffers are 2.06% of the cell area, against 2% (above).
* One SRAM read pin is over the kit's capacitance limit of 0.064 pF after
  routing (``u_pfx_bank1`` ``A_DOUT[29]``, 0.07 pF).
* The core reset tree is a long chain of repair buffers (about 5 ns from the
  synchronizer to the farthest reset pin). It meets recovery at 6.45 ns in
  the flow, but has little room.
* The sign-off run, its clock checks (port register skew), crossings and the
  power and drop with the workload's activity were not run.
