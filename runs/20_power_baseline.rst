Release 2.1 power at 5.714 ns
==============================

Release 3.0's power goal is what release 2.1's layout draws at 5.714 ns on
the workload run and corner that sign-off uses. Run 20a measures it, and run
20b repairs the same database for setup at 5.714 ns to see what a faster
layout costs.

The database is release 2.1's final database (run 17a), whose DEF md5
26483a137f09292f66d22c29d657e4b7 equals that of the release run of commit
cf346be. It was copied into ``build/flow/results/ihp-sg13g2/rag_guard/monitor``
so that ``signoff/rag_guard.toml`` reads it as variant ``monitor``, with the
head's constraints (``clk`` at 5.714 ns in mode ``func``), the head's
``design.json`` (the testbench at 5.714 ns) and the updated kit of ``make
kit``. The power check needs only its own group: it writes the final
netlist, extracts the parasitics and runs the workload on the netlist
itself, so neither the synthesized netlist nor the frozen start was built.

.. code-block:: text

   signoff run signoff/rag_guard.toml -D variant=monitor -j 4 --only power --out build/signoff/power_r21
   PASS  power        4 of 4 items passed, 305 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=84.529

Power at 5.714 ns
-----------------

Release 2.1's figures at 6.45 ns are those of its sign-off (run 17a, equal
to its release run). Both runs read power at the typical corner, with the
activity of every pin from the workload run on the final netlist. The SRAM
figures come from the kit's Liberty views of the macros, which the kit
ships for all three corners, so they are not marked as estimates.

=============================== ================= ==================
Figure                          6.45 ns (run 17a) 5.714 ns (run 20a)
=============================== ================= ==================
``clk`` cycles of the run       10,998            11,945
windows (verdicts sampled)      3,458             3,458
window share of the cycles      31.4%             28.9%
APB transfers                   309               308
length of the run               70,947 ns         68,267 ns
``FIGURE verdict_mpps``         155.04            175.01
latency, min and max            16, 16 cycles     16, 16 cycles
power                           79.774 mW         84.529 mW
internal                        60.979 mW         64.603 mW
switching                       18.768 mW         19.899 mW
leakage                         0.026 mW          0.026 mW
clock network                   18.829 mW (23.6%) 20.381 mW (24.1%)
sequential                      44.781 mW         47.230 mW
combinational                   3.512 mW          3.651 mW
SRAM                            12.652 mW         13.267 mW
energy of the run               5,660 nJ          5,771 nJ
=============================== ================= ==================

The clock is 12.9% faster and the power 6.0% higher (4.755 mW). The run's
8,487 cycles without a window (7,540 at 6.45 ns) are mostly APB transfers
paced by ``pclk``, and they shorten the run by only 3.8%, so the windows per
second and the power of the gated stages rise by about 4%. What runs on every
edge rises with the clock.

``make power-breakdown`` splits both tables by group. The sum equals
sign-off's figure in both (difference 0.0000%).

===================================== ====== ====== ======
Group, mW                             6.45   5.714  change
===================================== ====== ====== ======
clock buffers and inverters           18.445 19.953 +1.508
clock gates                           0.381  0.426  +0.045
flip-flops, internal, ungated ``clk`` 6.017  6.774  +0.757
flip-flops, internal, gated ``clk``   34.412 35.938 +1.526
flip-flops, internal, ``pclk``        0.106  0.106  0.000
flip-flops, switching                 4.232  4.399  +0.167
logic                                 1.232  1.281  +0.049
hold buffers                          0.150  0.156  +0.006
repair buffers                        1.695  1.762  +0.067
port buffers and other buffers        0.426  0.442  +0.016
SRAM, 13 macros                       12.652 13.267 +0.615
leakage                               0.026  0.026  0.000
total                                 79.774 84.529 +4.755
===================================== ====== ====== ======

The window copies S0 to S6 go from 27.10 to 28.30 mW (3.86 to 4.03 uW a
flip-flop), and the 901 plain registers on the ungated ``clk`` from 6.06 to
6.80 mW. The ungated branch of the clock tree takes 9.90 mW (8.77 mW at
6.45 ns), and ``u_walker`` and ``u_ingress`` together 38.75 mW.

Setup repair at 5.714 ns
------------------------

``make setup`` (``flow/setup_fix.tcl``, variant ``setup``, 4 threads) loads
the same database with sign-off's extraction of run 20a at the slow and the
fast corner, since on the updated kit sign-off writes one extraction for
every corner. It lists the failing ends, runs the setup repair with a margin
of 0.05 ns and a hold repair with a margin of 0.02 ns, routes the changed
nets again, fills, and writes the final database. The command was
``make setup SETUP_RC=build/signoff/power_r21``, to reuse that extraction.

The database misses setup at 168 ends, all but one of them SRAM reads into
their capture registers:

=========================================================== ===== =========
Start, end                                                  Ends  Worst, ns
=========================================================== ===== =========
``u_pending.u_pend`` DOUT, ``u_pending.p2_entry``           61    -0.409
``u_srctable.u_src_way0`` DOUT, ``u_srctable.s8_src_data``  25    -0.342
``u_fragtrack.u_frag_way0`` DOUT, ``s13_way0_word``         16    -0.339
``u_pfxtable.u_pfx_bank4`` DOUT, ``u_pfxtable.s8_pfx_row``  27    -0.324
``u_fragtrack.u_frag_way1`` DOUT, ``s13_way1_word``         22    -0.190
``u_counters.u_cnt`` DOUT, ``u_counters.s17_dout``          7     -0.188
``u_pfxtable.u_pfx_bank1`` DOUT, ``u_pfxtable.s8_pfx_row``  4     -0.048
``u_pfxtable.u_pfx_bank0`` DOUT, ``u_pfxtable.s8_pfx_row``  5     -0.018
``u_optwalk.s8_slot_pos``, ``g_slot[7]`` ``s9_malformed``   1     -0.013
=========================================================== ===== =========

The worst slack, -0.409 ns, is release 2.1's sign-off setup slack at 6.45 ns
(+0.328 ns) less the 0.736 ns of the shorter period. Total negative slack is
-24.87 ns, and hold at the fast corner is +0.029 ns with no failing end.

The repair kept no step. At the default price of area, at 20% of area for
1% of period with the reachable ends closed (the setting that the stage
keeps), and at 100% in a trial, it tried changes of a few cells on the
pending buffer's read path and buffers on the source table's, took each
back and judged that further steps would gain less than they cost. Its last
lines:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-9933] Room was not short (996692 um^2 free, 57.0 % of the cells): further steps gained less than they cost (rows marked x).
   setup repaired: setup -0.409 ns, tns -24.868 ns, 168 failing ends; hold 0.029 ns, 0 failing ends; 75508 cells, 1749532 um2

================================== =========== ==================
Figure                             run 20a     run 20b
================================== =========== ==================
cells added, resized or moved      the start   none (75,508 cells)
cell area                          1,749,532   1,749,532 um2
setup, slow corner                 -0.409 ns   -0.409 ns
total negative slack               -24.871 ns  -24.868 ns
hold, fast corner                  +0.029 ns   +0.029 ns
nets routed again                  none        442
router violations                  0           0 (28 in the first
                                               round)
power (sign-off, 5.714 ns)         84.529 mW   84.529 mW
================================== =========== ==================

The repair took back its trials but left the wires of 442 nets removed, and
the incremental global route and the detailed router wired them again with
no violation. Run 20b's power came from the same sign-off command with
``-D variant=setup`` (280 s). Its breakdown equals run 20a's in every
group, and by unit and clock branch within 0.001 mW.

A faster layout therefore costs nothing that a repair of release 2.1's
database can show. The 167 SRAM read ends need the SRAM clock branch that
the plan gives release 3.0, and that branch, with whatever drive and
buffers the first release 3.0 layout adds, is where the cost lies. It must
be taken from that layout's own power run. Until then 84.53 mW is the
power goal that the plan asks for, under the locked ceiling of 90.0 mW.

Not checked
-----------

Sign-off's timing was not run at 5.714 ns. The slacks above are the flow
timer's on sign-off's extraction, with the head's constraints, and agree
with release 2.1's sign-off slack less the period change. The static drop
at the new power, and the DRC, LVS, antenna and equivalence checks of run
20b, were not run. Glitch power is left out by the power check, and only
the one workload run (seed 1) was measured.
