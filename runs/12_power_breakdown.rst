Release 1.1 power breakdown
===========================

Release 2.0 must bring the workload power from 95.61 mW to at most 86.0 mW,
so release 1.1's figure is broken down by instance here before any RTL
change. It comes from the release sign-off of a clean checkout of commit
c88cc78, whose build files equal release 1.1 (commit 5bf0f6b) and whose
database is equal by content to run 10c (final DEF md5 e3ae6d30...). The
sign-off's power table is at the typical corner (1.20 V, 25 C), with the
activity of the testbench's workload run and no pin left unannotated.

``make power-breakdown POWER_DIR=... POWER_DEF=...`` runs
``scripts/power_breakdown.py`` on that table and the final DEF. Clock nets
are traced in the DEF from ``clk`` and ``pclk`` through buffers, inverters
and clock gates to flip-flop and SRAM clock pins, and a flip-flop is gated
when a gate lies on that path (the ``scan_en`` tree, which the DEF also
marks as clock, is not reached). Hold buffers are the ``hold*`` instances,
and repair buffers are ``rebuffer*``, ``fanout*``, ``load_slew*``,
``max_cap*``, ``capbuf*`` and ``wire*``. A unit is the first ``u_`` name in
the path, a clock cell takes the unit of its sinks where they agree, and a
cell without a path takes the most common unit of what it drives. The sum,
95.613 mW, equals the sign-off's figure, and the clock network (20.225 mW)
its 20.227 mW.

By group
--------

============================================= ========= ====== =====
Group                                         Instances mW     Share
============================================= ========= ====== =====
clock buffers and inverters                   3,408     20.088 21.0%
clock gates                                   41        0.137  0.1%
flip-flops, internal, ungated ``clk``         3,080     20.184 21.1%
flip-flops, internal, gated ``clk``           13,869    34.380 36.0%
flip-flops, internal, ``pclk``                91        0.193  0.2%
flip-flops, switching                         17,040    3.744  3.9%
logic (internal and switching)                32,700    1.196  1.3%
hold buffers                                  3,062     0.760  0.8%
repair buffers                                9,725     1.864  1.9%
port buffers and other buffers                1,244     0.392  0.4%
SRAM, 4 source ways (1.138 to 1.139 each)     4         4.553  4.8%
SRAM, 5 prefix banks (1.137 to 1.138 each)    5         5.689  5.9%
SRAM, pending buffer, counters, fragment ways  4         2.409  2.5%
leakage, every cell                           199,194   0.026  0.0%
scan enable tree, fill, tie, antenna cells    131,961   0.000  0.0%
total                                                   95.613 100%
============================================= ========= ====== =====

The pending buffer takes 1.016 mW, the counters 0.734 mW and the fragment
ways 0.350 and 0.309 mW. Flip-flops and the clock network take 78.7 mW
(82%).

By unit
-------

================= ========== ===== ========== ===== ===== ======
Unit              Flip-flops Clock Flip-flops Logic SRAM  Total
================= ========== ===== ========== ===== ===== ======
``u_walker``      4,217      3.666 14.845     0.294       18.805
``u_ingress``     3,648      3.207 13.508     1.249       17.963
``u_pending``     1,402      2.261 8.023      0.156 1.016 11.456
``u_fragtrack``   936        1.656 4.923      0.253 0.660 7.491
``u_pfxtable``    661        0.512 0.622      0.037 5.689 6.860
``u_srctable``    438        0.382 0.563      0.092 4.553 5.590
``u_classify``    1,088      0.826 3.882      0.630       5.338
clock tree                   4.987                        4.987
``u_counters``    534        0.546 2.385      0.115 0.734 3.780
``u_optwalk``     2,254      0.522 2.798      0.451       3.772
``rag_guard``     355        0.292 2.488      0.094       2.875
``u_policy``      540        0.772 2.013      0.084       2.869
others            967        0.597 2.465      0.764       3.826
================= ========== ===== ========== ===== ===== ======

Flip-flops
----------

The workload run lasts 10,998 ``clk`` cycles with a window in 3,458 of
them, so the gates of the seven window stages pass 31.5% of the edges. The
copies still take the most power (clock cells of a stage's branch shared
out by flip-flop count, since the branch also feeds other registers).

================================ ========== ===== ======= ===============
Registers                        Flip-flops mW    uW each Clock cells, mW
================================ ========== ===== ======= ===============
``s0_window`` to ``s2_window``   3,072      11.81 3.84    2.66
``s3_window`` to ``s5_window``   3,048      11.68 3.83    2.64
``s6_window``                    904        3.30  3.65    0.80
total                            7,024      26.79 3.81    6.10
================================ ========== ===== ======= ===============

What is clocked in every cycle is the 3,080 flip-flops on the ungated
``clk``. Of these, 2,425 are enable registers (``$_DFFE_``) whose enable is
rarely true. They take 15.74 mW at 6.49 uW each, the clock pin's cost with
data that rarely change, and ``u_pending.entry_base`` alone takes more
than any window copy.

==================================== ========== ===== ==========================
Registers                            Flip-flops mW    Written at
==================================== ========== ===== ==========================
``u_pending.entry_base``             704        4.660 a hold's allocation
``u_pending`` generation, age, valid 448        2.956 allocation, claim, ageing
``u_fragtrack`` valid bits, ways     768        4.809 a first fragment's record
``u_counters.counter_valid``         256        1.679 a counter update or clear
``u_config.g_role[*].role``          128        0.845 an APB write
13 smaller registers                 121        0.788 APB and table access
==================================== ========== ===== ==========================

The other 655 ungated ``clk`` flip-flops are plain registers of S7 to S16
(4.58 mW), led by ``s12_hold_entry`` and ``s13_hold_entry`` (128, 0.944
mW). The clock tree has 2,539 leaves for 17,056 sinks. The ungated tree's
leaves take 5.839 mW for 3,096 sinks (1.89 uW a sink), its trunk 4.664 mW.

Where 9.61 mW can come from
---------------------------

Every saving below is an estimate. A flip-flop behind a gate that is open
in up to about 8% of cycles is taken to keep 1.0 uW, the most that this
database's own low-duty branches show (0.25 to 1.05 uW behind the record,
pending slot and counter gates). A new gate costs about 4 uW.

===== ======================================== ======= ==========================================
Lever Change                                   Saving  Arithmetic
===== ======================================== ======= ==========================================
1     a clock gate per enable register array,  13.3 mW 2,425 x (6.49 - 1.0) uW, less about 12
      enabled by the OR of its bit enables             gates x 4 uW
2     the ungated leaves of those registers    2.3 mW  2,425 x 1.89 uW = 4.6 mW, half counted
      move behind the new gates                        because the tree decides which leaves move
3     S3 to S5 in a four-entry store written   7.5 mW  (11.68 + 2.64) mW x 2/3, less 2.0 mW for
      once a window, read by S4 and S6                 the read selects and the idle entries' D
                                                       pins
4     clock tree with fuller leaves (6.7 sinks 1.3 mW  10% of the 12.9 mW of clock cells not
      a leaf now) and smaller inverters                counted in 2 and 3
5     ``s12_hold_entry``, ``s13_hold_entry``   0.8 mW  128 x (7.37 - 1.0) uW
      gated by the hold valid
6     hold buffers at 1.0% of cell area        0.3 mW  0.760 mW x (1 - 1.0 / 1.63)
7     finer SRAM enables                       1.3 mW  the release 2.0 plan's estimate, not
                                                       derived again
8     spare cells on ungated leaves            -0.4 mW the release 2.0 plan's estimate
total                                          26.4 mW 18.9 mW without lever 3
===== ======================================== ======= ==========================================

Lever 1 changes no register's value in any cycle, because each bit keeps
its own enable and the gate stops only edges in which no bit is enabled.
Its enables must meet the gate's setup (the pending allocation is decided
in S14), and each gate takes its test enable from ``scan_en``. Lever 3
leaves stale windows in unread entries, which the specification must show
that no output depends on, and adds about 1,024 flip-flops and as many
four-way selects where density binds. Levers 1 and 2 alone exceed 9.61 mW.
They rest on this run's enable rates, and its window share (31.5%) weights
every per-window lever.

Not done
--------

No lever was built or measured. The leaf share of lever 2 and the saving of
lever 4 need a trial clock tree, and the read selects of lever 3 were not
synthesized. Power was read at the typical corner with the one workload
run, and the SRAM figures rest on the kit's typical Liberty. Release 1.0's
databases were not broken down.

The script exits 1 on a bad input. A copy of the table cut after 9,000,000
bytes stopped it at line 158,158 (``cannot parse (3 fields)``), one of
150,000 whole lines at the comparison with the DEF, and a report set to
95.0 mW at the 0.1% check. ``make power-breakdown-bad`` repeats the first
case on ``tests/cases/power_truncated``.
