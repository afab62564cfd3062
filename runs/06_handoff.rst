Hand-off views of the frozen database
=====================================

``make handoff-hold`` wrote the views for the chip top from the frozen
database (the ``hold`` variant, on the installed kit, the layout of run 07b
in the run record Closure of the frozen layout) into build/handoff/hold/,
in about 4.5 minutes on 4 threads a session, most of it in the sign-off
command's extraction (``--only parasitics``). ``make handoff-eco`` ran the
same steps on the kit-update ECO database of run 08h (run record Kit-update
ECO) with the updated technology LEF and extraction rules, into
build/handoff/eco/, and every check passed there too. Its figures are in
the section ECO views below.

Views and their checks
----------------------

=============================== ===========================================================
File                            Check
=============================== ===========================================================
rag_guard.gds                   copy of the routed GDS, not opened
rag_guard.lef                   1,238 pins as in the DEF, SIZE 1851.84 BY 2407.86,
                                obstructions on Metal1 to Metal5 only
rag_guard.v, rag_guard_pg.v     module header, supplies only in the second
rag_guard_<corner>.spef         the extraction read this DEF, this technology LEF and
                                these rules
rag_guard_<mode>.sdc            no ``source`` and no port-budget procedure, read back in a
                                fresh session with the same constraints, unconstrained
                                endpoints and worst slacks
rag_guard_<corner>.lib          every port a pin, with arcs wherever the block times a path
=============================== ===========================================================

The abstract has 1,111 signal pins on Metal3 (west and east edges), 125 on
Metal2 (north edge), and VDD and VSS with 18 TopMetal1 straps each, all
equal to the DEF's pin shapes. The writer blocked TopMetal1 over the whole
die as well, on top of the supply pins that the chip's grid lands on, so
the script drops that one blockage. The netlist without supplies leaves out
the fill cells and the 74 antenna diodes. The netlist with supplies leaves
out only the fill cells and keeps the diodes for LVS at the chip.

The three SPEF files are the sign-off extraction as written, name map
included. They differ only in ``*C_UNIT`` (1.12, 1 and 0.88 PF), which
carries the corner's wire capacitance. A reader that drops the unit's
factor gets typical capacitance at every corner, and resistance is the same
in all three.

Constraints
-----------

Each SDC was written from a session that read ``constraints/func.sdc`` or
``shift.sdc`` on the routed database with the three corners and their
extraction loaded, so that the port delays refer to the register nearest
the mean clock arrival at every corner
(``u_counters.s17_dout[21]$_DFF_P_/CLK`` for ``clk``,
``u_apb.held_wdata[16]$_DFFE_PP_/CLK`` for ``pclk``). Sign-off picks the
register at each corner on its own, so its budgets differ a little. The
functional SDC holds 2,274 input delays, 190 output delays and 1,141
driving cells, and leaves four endpoints unconstrained (``apb_addr[1:0]``,
which are unread, and the first stages of the two reset synchronizers). In
the same session its worst slacks came out as follows, against sign-off's
timing sessions of the same extraction run:

=================== =============== ============= =============
Corner              Slack           Hand-off SDC  Sign-off
=================== =============== ============= =============
slow_1p08V_125C     setup           +0.292 ns     +0.294 ns
slow_1p08V_125C     hold            +0.143 ns     +0.144 ns
typ_1p20V_25C       setup           +1.915 ns     +2.036 ns
typ_1p20V_25C       hold            +0.070 ns     +0.070 ns
fast_1p32V_m40C     setup           +2.278 ns     +2.360 ns
fast_1p32V_m40C     hold            +0.021 ns     +0.021 ns
=================== =============== ============= =============

The typical and fast setup figures move by 0.12 and 0.08 ns with the
reference register. Their worst path is a verdict output (``vd_handle[5]``)
with about 2 ns to spare.

Timing models
-------------

Each model was written in a session with its corner alone: the corner's
cell and SRAM Liberty, its SPEF, and the functional SDC less its
``set_driving_cell`` lines. The writer warns that it leaves out exceptions
with ``-to``. These are the ``set_max_delay`` bounds between ``clk`` and
``pclk``, and the models have no arc from a port of one clock to a register
of the other, so no port arc depends on them. The models describe the
functional mode only.

Model against the flat block
----------------------------

The slow model was read in a wrapper (the abstract, the technology LEF and
the model, linked under a top with the block's ports) and timed against
the flat routed block with its slow SPEF (``make handoff-compare-hold``).
Both read the model's SDC with the reference pins removed, so every port
time counts from the clock edge at the block's clock pin. For an input the
figure is the latest arrival that meets setup, for an output the clock to
output, the worst of each group:

================================ ====== ========== ========== ============ ============
Ports (slow_1p08V_125C)          Count  Flat       Model      Difference   Largest, one
                                                                           port
================================ ====== ========== ========== ============ ============
``hdr_*`` inputs, setup          1,067  6.555 ns   6.555 ns   0.000 ns     0.000 ns
APB inputs, setup                49     16.724 ns  16.723 ns  -0.002 ns    -0.002 ns
``vd_*`` outputs, clock to out   44     4.186 ns   4.185 ns   -0.001 ns    +0.003 ns
APB outputs, clock to out        34     1.002 ns   1.003 ns   +0.001 ns    +0.001 ns
================================ ====== ========== ========== ============ ============

These figures include the 5% OCV of the SDC in both sessions. The model's
setup arcs already carry it (they were written under it), while its delay
arcs do not and take the derate in the wrapper. With the derate
removed in both sessions the outputs still agree within 3 ps, but the flat
block gives the inputs 0.092 ns more (``hdr_*``, 0.157 ns at ``hdr_tag[8]``)
and the APB inputs 0.139 ns more. The chip top should therefore derate the
model's delays as it derates its own cells, and not derate its checks. The
comparison was run at the slow corner on this layout. On the earlier layout
of the previous session it agreed within 2 ps at the typical and fast
corners too.

No compared path touches an SRAM. A separate scan of the data and clock
points of every port's worst slow path found none on a macro pin, so these
figures do not rest on the kit's SRAM models. The models' fast corner uses the SRAM
views at -55 C with the cells at -40 C, as sign-off does.

ECO views
---------

``make handoff-eco`` and ``make handoff-compare-eco`` were run again on the
signed-off ECO database of run 08h (commit dd31047), and every check
passed. Its functional SDC holds the same 2,274 input and 190 output
delays, with ``g_slot[7].u_optslot.s9_prefix[25]$_DFF_P_/CLK`` and
``u_apb.held_addr[3]$_DFFE_PP_/CLK`` as reference registers. The worst
slacks in the session that wrote it were +0.153 ns (setup) and +0.091 ns
(hold) at the slow corner, +2.031 and +0.061 ns at typical, and +2.304 and
+0.023 ns at fast. The slow model against the flat ECO block:

================================ ====== ========== ========== ============
Ports (slow_1p08V_125C)          Count  Flat       Model      Difference
================================ ====== ========== ========== ============
``hdr_*`` inputs, setup          1,067  6.421 ns   6.421 ns   0.000 ns
APB inputs, setup                49     16.923 ns  16.923 ns  0.000 ns
``vd_*`` outputs, clock to out   44     3.889 ns   3.887 ns   -0.001 ns
APB outputs, clock to out        34     0.925 ns   0.926 ns   +0.001 ns
================================ ====== ========== ========== ============

Without the derate the flat block gives the window inputs 0.172 ns more
and the APB inputs 0.129 ns more, as on the frozen database.

Not checked
-----------

- The updated-kit views in a chip top. The kit check of each extraction
  confirmed that it read the ECO DEF, the updated technology LEF and the
  updated rules.
- Hold and the shortest clock to output of the models against the flat
  block, and any model of the shift mode.
- The abstract in a router at the chip top, and its antenna values against
  the kit's deck.
- The GDS copy and the netlists beyond their headers (no simulation or
  equivalence run on the hand-off files).

The checks were each seen to fail once on a known fault (``make
handoff-bad``): an abstract with another size, a pin on Metal6 and a
blockage on TopMetal1, an SDC that sources /opt/signoff/sdc.tcl and lost a
clock uncertainty, a model without a pin and without the verdict's arcs,
and a technology LEF other than the extraction's.
