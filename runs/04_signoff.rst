Whole sign-off of the frozen design
===================================

The sign-off command ran whole (``signoff run signoff/rag_guard.toml -j 8``,
both modes, the slow, typical and fast corners, on the routed DEF and GDS of
``make gds``) twice. Each run took 17 minutes on 8 cores.

First run: structure
--------------------

The first whole run, on the layout of commit 6bfc07b (scan port buffers
named apart from their nets), passed 28 checks and failed two::

   FAIL  structure    4 of 7 items passed, 29 s
         fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": scan_in[11], scan_in[14], scan_in[15]
         fail undriven: 17 undriven nets and pins not listed under [[allow]] what = "undriven": load_slew34728.A, load_slew34731.A, load_slew40393.A, scan_in_0_port_buffer.A, scan_in_10_port_buffer.A and 12 more
         fail drivers: 14 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[0], scan_in[10], scan_in[12], scan_in[13], scan_in[16] and 9 more
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rag_guard: run once with --record, and commit it

The scan stitch had put a buffer at each scan port by moving the port onto a
new net and leaving the chain on the port's old net. The database was
consistent, but the written netlist then named an inner net exactly like the
port bit, so the port appeared driven twice and the buffer's input undriven.
The same naming had earlier stopped the gate-level simulation of the final
netlist (``Failed to detect width for identifier \scan_out_0_port``). The
stitch now keeps each port on its own net and moves the chain's pins to a new
inner net. The record check needs one run with ``--record``.

Everything else passed in that run: bench, coverage, mutants, gate
simulation from random and all-ones starts on both netlists, equivalence and
the RTL check, crossings, placement, macros, grid, antennas, routing, power,
static drop, setup and hold in both modes at every corner, clocks, electrical
limits, the constraint checks, DRC and LVS.

Second run: hold at sign-off
----------------------------

With the scan ports fixed (commit ec6bad3), the second whole run, on a fresh
``make gds``, passed structure and 27 other checks and failed hold in both
modes at every corner::

   FAIL  slack        33 of 39 items passed, 202 s
         fail hold/func/fast_1p32V_m40C: -0.23159 ns (at least 0), u_srctable.s8_key[28]$_DFF_P_/Q to u_srctable.s8_src_data[27]$_DFF_P_/SCD; 120 of 35541 endpoints miss, by 9.621 ns in all
         fail hold/func/typ_1p20V_25C: -0.17226 ns (at least 0), u_pending.pend_in_use[2]$_DFF_PP0_/Q to u_srctable.s8_src_data[210]$_DFF_P_/SCD; 48 of 35541 endpoints miss, by 3.567 ns in all
         fail hold/func/slow_1p08V_125C: -0.027317 ns (at least 0), u_pending.entry_age[5]$_DFFE_PP0P_/Q to u_srctable.s8_src_data[211]$_DFF_P_/SCD; 5 of 35541 endpoints miss, by 0.1006 ns in all

The flow's own check of the same layout read a worst hold of +0.061 ns. The
misses are scan-data pins of the source and prefix capture flops, whose
gated branch reached them 0.57 ns after the launching flop's clock at the
fast corner (1.46 against 0.89 ns). Two wires of that branch
(``clknet_4_1__f_clk``, ``clknet_leaf_8_clk``) carry about 0.25 ns each in
the sign-off extraction. Their capacitance agrees with the flow's
extraction, but their resistance is three to four times higher (3,682
against 1,188 ohm, 3,949 against 1,004 ohm). The platform's wire values give
each via 2 ohm and sign-off takes the kit's 20 ohm a cut, so every clock
wire that climbs several layers reads slower at sign-off than the tree
builder and the hold repair saw. The previous layouts (run 03k, sign-off hold
+0.040 ns) had been on the safe side of this by chance: the setup slack of
the base layout also moved from +0.283 to +0.133 ns between two builds with
the same settings.

Hold fix on the sign-off extraction
-----------------------------------

A scripted stage (``make eco``, ``flow/eco_hold.tcl``) reads the routed
database, loads sign-off's own slow and fast extraction of it, repairs hold
where it misses with a margin of 0.02 ns, legalizes, and routes the changed
nets incrementally; the flow's report and GDS steps then run on the result.
Loaded with sign-off's parasitics the repair saw the same 125 endpoints and
the same total (-9.62 ns at the fast corner) as sign-off. It inserted 1,620
hold cells and resized 102, and the detailed router left no violation.

==================================== ============ ============
Figure                               Base layout  Hold-fixed
==================================== ============ ============
hold cells                           1,372        2,992
hold-cell share of cell area         1.08%        1.85%
sign-off setup slack, slow corner   +0.133 ns     +0.133 ns
sign-off hold slack, worst          -0.232 ns     +0.073 ns
cell area                           1.652 mm2     1.665 mm2
sign-off verdict                    FAIL (slack)  PASS
==================================== ============ ============

The root cause stays in the flow: its wire values should carry the kit's via
resistance, so that the tree and the hold repair see what sign-off sees.
That change moves every stage and was not made in this run.

Third run: SIGNOFF PASS
-----------------------

The third whole run, on the hold-fixed layout (``make eco``, commit
a9f8981), passed every check that applies, in 18.5 minutes, and recorded
its figures in runs/signoff.csv::

   PASS  slack        39 of 39 items passed, 210 s
   PASS  drc          3 of 3 items passed, 1103 s
   PASS  lvs          12 of 12 items passed, 1106 s
   SIGNOFF PASS rag_guard: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================ ====================
Figure                           Third run
================================ ====================
setup slack, slow corner         +0.133 ns
hold slack, fast corner          +0.073 ns
clock skew, latency              0.867 ns, 2.192 ns
port register skew               0.170 ns
clock slew at sinks              80 ps
workload power                   91.9 mW (typical corner)
static IR drop                   0.07% (0.79 mV)
DRC markers, router violations   0, 0
cell area, utilization           1.665 mm2, 65.1%
lines, branches covered          100.0%, 99.4%
mutants caught, all and control  100%, 95%
================================ ====================

Not checked by this run: the kit's extra DRC rules (the configuration keeps
them off above 10,000 cells, as the command's release bar does), the inside
of the SRAM macros (the kit's black boxes), glitch power, and density rules
(no fill was added). The static drop is fed over the block's 18 TopMetal1
pin shapes of each rail, as a block's supply pins; the chip level adds its
own share. The hold fix rests on sign-off's extraction of the layout before
it, so a rebuild runs the parasitics check first.

Own checks on the same layout
-----------------------------

``make own-checks`` on the hold-fixed layout, after the third run::

   SCAN SHIFT PASS: 17 chains, 1316 shift cycles a pass
   XPROP PASS: no unknown output in 787 clk samples, 23 verdicts
   hold share        1.85% of cell area (1.08% with the macros), limit 2.0%
   VDD  Metal1  25.3% of the limit (0.253 mA/um, a cell-pin stub judged at minimum width), every via and strap under 2%
   VSS  Metal1  21.7% of the limit, every via and strap under 2%
   PASS grid current

The chains hold 1,057 to 1,060 flip-flops on ``clk`` and 91 on ``pclk``; all
17,023 flip-flops are on a chain.
