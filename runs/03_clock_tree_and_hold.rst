Clock tree, hold buffers and the flow checks
=============================================

The layout of the first full-size run routed clean, but its clock tree was
left to the tree builder's own skew, its hold buffers took 2.06% of the cell
area, its core reset and scan enable were chains of repair buffers, and
sign-off had not been run on it. This record covers the runs that followed,
from the same synthesized netlist (53,378 cells) and floorplan. Each run took
two to three minutes from the floorplan to GDS. The figures come from
``make gds``, ``make clocks``, ``make timing TIMING_STAGE=3_place``,
``make check-flow``, ``make signoff-early`` and the sign-off groups slack,
clocks, electrical, sdc, constrained and exceptions on the final DEF. The
table of all runs is ``table.csv``.

Clock tree
----------

The tree builder had spent skew on data paths. The registers of ``clk`` came
out within 0.11 ns of each other, but the SRAM clock pins arrived anywhere
from 0.26 to 0.89 ns ahead of them, the pending buffer (``u_pend``), whose
read path is the tightest, at 0.26 ns.

The tree is now built with its skew bounded to 0.15 ns, and the SRAM clock
pins get a latency of -0.58 ns before the tree is built
(``flow/pre_cts.tcl``), which the tree builder turns into an early branch and
then removes. The advance asked for is above the 0.4 to 0.6 ns of the plan,
because routing took 0.05 to 0.2 ns of it back: 0.53 ns gave 0.34 to 0.50 ns
routed. ``make clocks`` reports the figures of a stage
(``flow/report_clocks.tcl``), and the tree stage logs the window-stage figures
before its hold repair.

============================================= ============== ==================
Slow corner unless stated                     Tree stage     Routed, extracted
============================================= ============== ==================
``clk`` registers, latency                    2.27 to 2.39   2.11 to 2.37 ns
``clk`` registers, skew                       0.11 ns        0.26 ns
SRAM clock pins ahead of the mean             0.50 to 0.60   0.42 to 0.55 ns
SRAM clock pins ahead, fast corner            0.20 to 0.28   0.14 to 0.23 ns
port registers from the mean, worst           0.04 ns        0.11 ns
``pclk``, 91 registers, skew                  0.002 ns       0.006 ns
============================================= ============== ==================

The ``clk`` tree has 3,250 buffers and 19 levels, and ``pclk`` a tree of 23
buffers in 4 levels. Sign-off's clock check passed: mean latency 2.28 ns,
skew 0.30 ns, port registers within 0.16 ns of the mean (500 ps allowed),
clock slew at most 76 ps at the typical corner (150 ps allowed).

Window stages
~~~~~~~~~~~~~

The window registers of S0 to S8 sit behind nine clock gates in ``u_ingress``,
``u_walker``, ``u_classify`` and ``u_optwalk``, register to register with no
logic between. The bounded tree keeps the mean arrivals of consecutive gated
branches within 0.02 ns of each other at the fast corner. The worst hold
between consecutive stages, before any hold buffer, was 0.062 ns at the fast
corner (S4 to S5, with 0.05 ns of skew on that path), and no window path
missed hold. After routing the worst was 0.089 ns. The 0.17 ns of skew that
the review allowed is not approached::

   S3 to S4: mean skew -0.011 ns (fast), +0.002 ns (slow); worst hold at fast 0.082 ns, skew on it +0.038 ns, 0 under 0
   S4 to S5: mean skew -0.004 ns (fast), -0.017 ns (slow); worst hold at fast 0.062 ns, skew on it +0.050 ns, 0 under 0
   S5 to S6: mean skew -0.003 ns (fast), +0.008 ns (slow); worst hold at fast 0.094 ns, skew on it +0.012 ns, 0 under 0

Three ideas for tighter branches were tried on the placement and dropped. A
staircase of latencies (S0 0.1 ns and S1 0.05 ns early, to take the input
hold) deepened the tree to a mean of 2.39 ns and raised the hold ends under
0.1 ns from 1,518 to 2,978. Moving the nine gates together left the worst S0
to S1 hold at 0.030 ns. A skew bound of 0.08 ns gave a deeper tree
(2.59 ns) and more scan hold ends. The skew on a window path comes from the
leaves under two different gates, which none of these changed.

Reset and scan enable trees
---------------------------

Fanout repair had built the core reset as a chain: 378 buffers, mostly
drive 1, up to 22 deep, 5 ns from the synchronizer to the farthest reset pin,
and the scan enable as 3,258 buffers up to 21 deep. ``flow/buffer_trees.tcl``
now removes what placement left on these nets and builds each with the clock
tree builder under a clock that stands only for the build, then keeps the
trees from repair:

========================= ============================ ===========================
Net                       Before                       After
========================= ============================ ===========================
core reset, 1,982 pins    378 buffers, 22 levels, 5 ns 301 cells, 7 levels, 1.27 ns
scan enable, 17,064 pins  3,258 buffers, 21 levels     2,947 cells, 11 levels, 1.73 ns
APB reset, 42 pins        repair buffers               8 cells, 3 levels
========================= ============================ ===========================

From the clock edge at the synchronizer the reset now reaches its last pin
2.35 ns later, including six repeaters between the synchronizer at the north
edge and the root of its tree.

Placed timing and ``test_mode``
-------------------------------

The worst placed path had been the bypass of the reset synchronizer:
``test_mode`` through the bypass mux and the chain of repair buffers into the
reset pins, -0.54 ns of recovery. The chain was the cause, not the
constraint. The bypass is a real path in shift mode, where ``rst_n`` reaches
every reset pin through it, so ``test_mode`` stays free in the flow's
constraints and the path stays timed against one core period. With the reset
tree it has 2.2 ns of slack.

Placed slow-corner timing, with ideal clocks, scan flops, clock gates, 5% OCV
and the 0.19 ns uncertainty (``make timing TIMING_STAGE=3_place``)::

   setup
   wns max -0.016
   tns max -0.016
   u_pfxtable.s8_pfx_row[89]$_DFF_P_/D (sg13g2_sdfrbpq_1)    5.93    5.95   -0.02 (VIOLATED)
   u_fragtrack.s13_way1_word[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)    5.84    5.83    0.02 (MET)
   u_pfxtable.s8_pfx_row[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)    5.93    5.89    0.04 (MET)

The worst placed paths are SRAM reads, whose early clock does not exist yet
at placement.

Hold buffers
------------

The hold buffers were grouped by the pin that each chain of them ends on:

==================================== ======= =========
Chains ending on                     Before  After
==================================== ======= =========
window registers, S0 to S6           1,792   975
scan inputs (SCD)                    990     149
SRAM inputs                          43      53
other data pins                      138     41
hold buffers in all                  3,264   1,377
area                                 33,497  17,894 um2
share of the cell area               2.06%   1.08%
==================================== ======= =========

Of the 975 chains left on window registers, 970 end on S0 and come from the
``hdr_*`` inputs.

Four causes were found and fixed:

* The repair padded ends that already met the hold margin. On the global
  routes of one layout it added 2,433 buffers where 301 cured every end below
  the margin. Only ends that miss the margin are repaired now.
* The margin of 0.1 ns applied everywhere was set for the SRAM inputs. The
  margin is now 0.07 ns, with a hold uncertainty of 0.1 ns on the SRAM clock
  pins in the flow alone. At 0.05 ns one scan path missed hold at sign-off by
  0.7 ps.
* The SRAM branch, as planned, takes most of the SRAM input hold.
* The tree bounded in skew keeps neighbours on a scan chain, and consecutive
  window stages, close in arrival.

What remains is mostly input hold. The window inputs have an input delay
of 0 against the mean clock arrival and no clock-to-output on their path, so
every bit of ``hdr_data`` needs a buffer, whatever the tree.

Electrical
----------

The capture flops of the SRAM read data are now placed in the pin strip in
front of their DOUT pins after global placement (``flow/capture_flops.tcl``),
and placement's buffers between the two are removed. 588 of the 832 SRAM
outputs feed one flop directly. The others feed the pending buffer's select or
nothing. The worst DOUT load at sign-off is 54 fF against the kit's 64 fF,
where it had been 70 fF.

Sign-off found further faults on the way, which the flow now avoids:

* A hold buffer of the last repair drove 0.12 pF into an SRAM address pin
  (1.1 ns of slew against 0.6). The design rules are repaired once more after
  the hold repair on the global routes (``flow/post_grt.tcl``).
* Fifteen scan ports met a flop with no buffer. ``flow/scan_stitch.tcl`` puts
  one on each.
* Drive-1 cells with 1.5 ns edges on long wires read up to 0.5 ns slower at
  sign-off than in the flow. Repairs now hold slews to 40% of the Liberty
  limit.

Sign-off correlation
--------------------

Sign-off extracts once and reads the slow corner with the wire capacitance
12% up and the fast corner 12% down. The flow's estimates were nominal, and
its slack was up to 0.2 ns better than sign-off's on long paths. The flow now
sets its wire values per corner from the same factors
(``flow/parasitics.tcl``), the flow check reads the routed extraction
scaled the same way, the setup margin is 0.15 ns, and timing is repaired once
more on the extraction of the routed wires, with a setup margin of 0.3 ns for
the nominal extraction there.

========================================== ========== ========== ==========
Run (``table.csv``)                        Flow setup Sign-off   Sign-off
                                                      setup      hold
========================================== ========== ========== ==========
03a, trees and SRAM branch                 0.04       -0.083     0.018
03c, hold margin 0.07, ends padded         0.10       0.026      0.043
03e, capture flops at the pins             0.14       -0.062     not read
03f, capacitance per corner                met        0.157      -0.0007
03g, hold margin 0.07                      -0.205     -0.167     0.043
03i, routed repair, slews at 40%           0.267      0.235      0.0037
03j, SRAM advance 0.58, routed hold 0.05   0.065      0.063      0.028
03k, final                                 0.276      0.283      0.040
========================================== ========== ========== ==========

The flow's figures up to 03e are on its nominal extraction, and from 03f on
the scaled one, which follows sign-off within about 0.05 ns (0.276 against
0.283 ns in the final run). Runs 03j and 03k differ only in the order in which
the reset and scan enable loads are collected. Their placements and trees
came out the same, and their routed setup slack 0.2 ns apart.

Flow checks
-----------

``make check-flow`` (``flow/check_flow.tcl``) reads the final database, the
flow's router report and its extraction, and fails on a name in the
constraints that matches nothing, an unconstrained endpoint, an illegal macro
placement, a supply pin off its net, a net without wire or with opens, a
router violation, or negative setup or hold slack, unless signoff/pending
lists the miss under ``flow_`` and the check's name. On the final layout::

   PASS  sdc_match
   PASS  unconstrained
   PASS  macros
   PASS  supply
   PASS  unrouted
   PASS  drc
         worst setup slack 0.276 ns at u_pending.p2_entry[20]$_DFF_P_/D
   PASS  setup
         worst hold slack 0.045 ns at vd_resume[0]
   PASS  hold
   flow checks: 8 passed, 0 failed, 0 pending

``make check-flow-bad`` runs it on a copy of that layout with seven faults
made by tests/cases/bad_flow.tcl, and each is found::

   FAIL  sdc_match: 1 found
   FAIL  unconstrained: 1 found
   FAIL  macros: 4 found
   FAIL  supply: 1 found
   FAIL  unrouted: 2 found
   FAIL  drc: 1 found
   FAIL  setup: 20 found

An input port that drives nothing (``apb_addr[1:0]``) and the reset
synchronizers' first stages, which only a ``set_max_delay`` bounds, are not
counted as unconstrained.

Final figures
-------------

================================ ====================== ======================
Figure                           First layout           This run
================================ ====================== ======================
placed setup WNS, TNS            -0.537, -50.559 ns     -0.016, -0.016 ns
routed setup, sign-off           not run                0.283 ns
routed hold, sign-off            not run                0.040 ns
hold buffers                     2.06%                  1.08%
SRAM clock advance, routed       0.26 to 0.89 ns        0.42 to 0.55 ns
core reset tree                  22 levels, 5 ns        7 levels, 1.27 ns
worst DOUT load, sign-off        70 fF                  54 fF
standard cell area               1.625 mm2              1.661 mm2
global route overflow            0 after repair passes  0 after repair passes
router violations                0                      0
================================ ====================== ======================

``make signoff-early`` on the placed DEF passed (SIGNOFF PARTIAL, lock, sdc,
constrained and exceptions).

Not checked
-----------

The whole sign-off run, with DRC, LVS, antennas, power and drop, was not run
on this layout. The tree builder's estimate gave the leaves in the pin strips
up to 0.17 ns of slew at the slow corner. Sign-off read at most 73 ps at the
typical corner, where its limit of 150 ps applies. The crosstalk warning of the tree
builder on the top of the core reset tree (a net that switching neighbours
could move by most of the supply) was left, since no limit asks for it. The
kit-update ECO will have to swap the 269 drive-1 hold buffers and the 1,066
delay cells among the hold buffers, which the update bans.

The picture ``03_layout.png`` is the small copy that ``make picture`` writes
from the final DEF of run 03k, made with the flow committed with this record
on top of commit 10c3264.
