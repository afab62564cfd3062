Closure of the frozen layout
============================

The frozen database was built from an empty build folder on a new host, the
last repairs on the sign-off extraction were corrected at their causes, and
the whole sign-off run then passed every item (commit 8d7c0c6, run 07b).
This record also gives the correlation of the flow with sign-off, the worst
endpoints by class, the clock figures and what limits the hold cells.

Repeatability
-------------

Commit 9f59b4f was built twice from empty build folders at the pinned thread
counts (8 for the router, 8 for sign-off, 4 for the equivalence checks):
once in the working checkout with ``make check``, and once in a fresh clone
through ``.ci/run`` with an empty ``HOME``. Both passed their 14 steps. Their
files compare equal by content with the ``DATE`` line of the DEF left out
(``grep -v DATE FILE | md5sum``):

================================ ==================================
File                             Both builds
================================ ==================================
base/6_final.def                 f9accc3623f579d20abc9e21103d8b87
hold/6_final.def                 a3622aaddbecf68cd69499d407e7bb89
base/6_final.v                   d57d34e168798ead6bd04f0e49f6f70d
hold/6_final.v                   6f0c6221fcbefc9acf940a6ae30cedb7
sign-off SPEF, slow              49326d18f6a64e7c09544dd497fa08e6
sign-off SPEF, fast              ed5d555a6b3256b935dad4a47fac230b
================================ ==================================

Two builds of an earlier commit, made side by side on the previous host,
had matched each other too. The setup slacks of runs 03k and 04a (+0.283 and
+0.133 ns) came from two different commits, with the scan stitching changed
in between, and not from a variation between builds. The scripts read no
date, path or environment value into the layout; the thread counts are
fixed in ``flow/config.mk`` and the Makefile; the placer and router run
with their default seeds. Flip-flops at one x in a scan band keep the order
in which the timer lists the registers, which was the same in every build
seen, and was not changed.

With the repairs of run 07b the hold stage was built twice more from the
same routed database, before and after a change that only narrowed which
pins it reads as clock pins, and gave the same DEF
(``b87da629ff416944c1852344b867b5da``).

Last repairs on the sign-off extraction (run 07b)
--------------------------------------------------

On the rebuilt layout the whole sign-off run of the previous session failed
three items, listed then in the pending file:

* hold at the fast corner, ``scan_in[0]`` to ``u_apb.req_wdata[13]/SCD``,
  -0.026 ns in modes func and shift
* capacitance at the slow corner, ``u_srctable.u_src_way0.u_macro/A_DOUT[15]``,
  65.34 fF against 64 fF
* clock pin slew at the typical corner, ``u_pending.s1_bypass``, 175.8 ps
  against 150 ps

The hold stage read the constraints before sign-off's extraction. The port
budgets take their reference from the register nearest the mean clock
arrival, picked from the parasitics loaded when the constraints are read, so
the stage measured the scan input from another register than sign-off did
and saw no miss. It now reads the extraction first, and showed the miss
(worst hold -0.03 ns before its repair).

The SRAM output drives one capture flop 186 um away (``s8_src_data[15]``),
60 fF of wire at the slow corner. The flow saw 59 fF on its own extraction
and no repair after routing looks at capacitance. The stage now puts a
``sg13g2_buf_4`` at every driver over its limit on sign-off's extraction.

The clock pin sat on a leaf of the tree (``clknet_leaf_159_clk``, a
``sg13g2_buf_16``) with two registers beside the driver and this one 350 um
away. The stage now also loads the typical corner, and gives every register
clock pin over 0.14 ns a ``sg13g2_buf_4`` of its own beside it.

=================================== ============== ==============
Figure, sign-off                    Before         After (07b)
=================================== ============== ==============
Setup, slow, func                   +0.29 ns       +0.294 ns
Hold, fast, func and shift          -0.026 ns      +0.021 ns
``A_DOUT[15]`` load, slow           65.34 fF       under 64 fF
Worst register clock pin slew, typ  175.8 ps       61.9 ps
Buffers added by the stage          5 hold         4 hold, 1 clock, 1 load
Items failed                        4              none
=================================== ============== ==============

The whole run (``signoff run signoff/rag_guard.toml -j 8 --record``) passed
every item of every check in 19.8 minutes. Its verdict was SIGNOFF FAIL only
because the pending rows of the three misses and of the record were still
listed, and the command fails a row under which nothing fails. The rows
were removed and the figures recorded in ``runs/signoff.csv``. A clean
checkout of commit c9e3a83 then ran ``make signoff-frozen`` with an empty
build folder: the same layout by content, SIGNOFF PASS (29 checks passed,
none failed) and every own check passing (``runs/07_signoff_excerpt.txt``).

===================== ================ ==================
Sign-off figure       Value            Limit
===================== ================ ==================
Setup, worst          +0.294 ns        0
Hold, worst           +0.021 ns        0
Clock latency (slow)  2.298 ns
Register skew         0.481 ns
Port register skew    0.138 ns         0.5 ns with macros
Clock pin slew, typ   61.9 ps          150 ps
Power, workload       93.07 mW
Static drop           1.43 mV, 0.119%  2% per rail
Cell area             1.684 mm2
Utilization           65.5%
DRC, LVS              0 markers, clean
===================== ================ ==================

The static drop is taken from the TopMetal2 feed points of the specification
(216 points a rail, 200 um apart), where the earlier figure of 0.07% was fed
along the whole TopMetal1 pins.

Correlation with sign-off
-------------------------

``make correlation`` times the frozen layout in each mode at each corner,
once on the flow's own extraction and once on sign-off's
(``CORRELATION_SPEF_DIR``), in sessions that read the extraction before the
constraints. Sign-off's own figures are those of run 07b.

====== ====== ============ ============ ============ ============ ============ ============
Mode   Corner Setup, flow  Setup,       Setup,       Hold, flow   Hold,        Hold,
                           sign-off     sign-off                  sign-off     sign-off
                           extraction   run                       extraction   run
====== ====== ============ ============ ============ ============ ============ ============
func   slow   +0.284       +0.292       +0.294       +0.144       +0.143       +0.144
func   typ    +1.921       +1.915       +2.036       +0.070       +0.070       +0.070
func   fast   +2.283       +2.278       +2.360       +0.024       +0.021       +0.021
shift  slow   +27.281      +27.263      +27.338      +0.144       +0.143       +0.144
shift  typ    +28.214      +28.196      +28.252      +0.070       +0.070       +0.070
shift  fast   +28.725      +28.711      +28.759      +0.024       +0.021       +0.021
====== ====== ============ ============ ============ ============ ============ ============

All figures are in ns. The flow's routed extraction is within 10 ps of
sign-off's on setup and 3 ps on hold at every corner. The remaining
difference at the slow corner is the extraction (the flow's, scaled by the
corner factor, against sign-off's own). At the typical and fast corners the
setup figures of the sign-off run stand 0.06 to 0.12 ns above both sessions,
where the worst path is a verdict output, whose budget counts from the
reference register that each tool picks at that corner alone.

Clock figures at sign-off, from ``make clocks-signoff`` on sign-off's
extraction:

========================== ================== ==================
Figure                     Slow               Fast
========================== ================== ==================
``clk`` registers          2.170 to 2.651 ns  0.951 to 1.269 ns
``clk`` mean, skew         2.297, 0.481 ns    1.029, 0.319 ns
``pclk`` mean, skew        0.393, 0.012 ns    0.175, 0.012 ns
SRAM clock pins ahead      0.377 to 0.572 ns  0.143 to 0.247 ns
Port registers from mean   +0.138 ns          +0.085 ns
========================== ================== ==================

Worst endpoints
---------------

The ten worst setup endpoints at the slow corner are all SRAM reads: the
prefix table's ``A_DOUT`` into ``s8_pfx_row`` (from +0.292 ns, 320 of the
3,000 worst endpoints of ``clk``), the pending table into ``p2_entry`` (from
+0.297) and the counters into ``s17_dout`` (+0.369). The source table into
``s8_src_data`` follows at +0.397. The SRAM clock-to-output takes most of the period,
so these paths are limited by the SRAM's own read time and by the 0.38 to
0.57 ns of clock advance. The slot prefix compare
(``s7_slot_pos`` into ``g_slot[].u_optslot.s8_prefix``) comes next at
+0.664 ns, then the window stages into ``s7_jump`` at +0.611. Scan paths
have 27 ns in mode shift.

The ten worst hold endpoints at the fast corner are all on the S5 to S6
window stage (``u_walker.s5_window`` into ``u_classify.s6_window``, D and
scan inputs) at +0.021 ns, where the stage's margin of 0.02 ns stopped the
repair. The next classes are the scan inputs of ``s6_window`` from the
option walk (+0.024), and ``hdr_data`` into ``u_ingress.s0_window``
(+0.077), whose minimum input delay of 0 leaves the register's hold time to
the block.

Hold cells
----------

The frozen layout carries 3,145 hold cells of 32,137 um2, 1.91% of the cell
area (the project's hold-share check), against an aim of about 1%. 1,655 of
them pad the paths into ``u_classify``, 990 the window inputs into
``u_ingress`` and the rest are spread.

The gated branch of the S6 stage arrives late. At the tree's estimate its
registers were 0.048 ns (fast) after those of S5; routed, 0.153 ns (fast)
and 0.185 ns (slow). Every other pair of consecutive stages stays within
0.03 ns. The trunk to the S6 gate (``u_classify.u_s6_gate.u_cell`` at
x = 494, y = 1,493 um) runs from ``clkbuf_3_1_0_clk`` north to the mouth of
the table SRAM channels (``clkbuf_4_2_0_clk`` at 1,043, 1,758 um) and back
west through three single-fanout buffers, and its routed wires come out
slower than the estimate. The gate's clock arrives 0.22 ns after that of
S5 at the fast corner.

A trial (run 07c) asked the tree builder for 0.15 ns of advance at the S6
gate's clock pin, as the flow does for the SRAM clock pins. The builder
took it as an advance of its whole gated branch: the S6 registers came out
2.57 ns early at the slow corner, the hold repair after the tree added
7,285 buffers, and the trial was stopped there. The S6 branch is left as
it is, and the aim of 1% is not met.

ECO trial
---------

The kit-update ECO stage (``flow/kit_eco.tcl``) first times the frozen
database on sign-off's extraction with the updated rules, then swaps every
banned cell for its allowed form and times it again, before any repair.
Its figures on the frozen layout of run 07b:

================================= ============ ============ ============
Figure                            Frozen,      Every banned With the S6
                                  updated kit  cell swapped trunk patch
================================= ============ ============ ============
Setup, slow                       +0.292 ns    +0.300 ns    +0.267 ns
Hold, fast                        -0.014 ns    -0.106 ns    -0.059 ns
Ends under the 0.02 ns margin                  1,441        197
Hold buffers the repair inserts                1,982        270
================================= ============ ============ ============

33,254 cells are swapped: 16,741 ``sdfrbpq_1``, 9,034 ``buf_1``, 6,275
``inv_1`` and 1,204 delay cells, which become ``sg13g2_buf_2`` and lose most
of their delay. 1,368 of the 1,441 ends are S5 to S6 window paths. With the
frozen layout's 3,145 hold cells, all of drive 2 after the swap, the 1,982
buffers would make 2.66% of the cell area, over the limit of 2%, so the
frozen layout as it stands cannot take the ECO with buffers alone.

The cause is the late S6 branch above, so it was taken at the clock and not
by a change of margins or density. Resizing the S6 trunk in place left at
least 910 ends (``clkbuf_5_3_0_clk`` to ``sg13g2_buf_8`` was the best of
five trials). Removing one of the trunk's single-fanout buffers
(``clkbuf_7_5_0_clk``) left 185 ends (197 with the stage's own hold
margin), and a second removal 99 ends but 0.17 ns of setup. The ECO carries
the first removal as a patch (``eco/clock_trunk.tcl``); the record
Kit-update ECO gives the result. The frozen layout is not changed, since
its own hold repair had already padded the S5 to S6 paths.

The swap grows 33,254 cells by one site or more. 20,993 keep their place,
4,870 move left into a free site and 7,391 are left to the legalizer, which
then moved 21,363 cells in all (132,000 um). Cell area grows by 4.3% and
the utilization of the core reaches 68.0%.

Not checked
-----------

The S6 trunk was not rebuilt by hand, and no other placement of the S6 gate
was tried. The scan order's tie-break was not changed. The ten worst
endpoints were read on sign-off's extraction in the router's timer, not in
sign-off's own reports.
