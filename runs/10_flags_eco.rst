Release 1.1 ECO
===============

Release 1.1 adds the RA flag policy (Specification, section Release 1.1: RA
flag policy) to the kit-update ECO database of run 08h by a functional ECO
(``make flags-eco``). The frozen design and the kit-update ECO are built as
before. The RTL, model and testbench changes are the patches in
``eco/flags/``.

The edit
--------

The patch logic ``eco/flags/rag_flags_patch.v`` is synthesized alone for
the updated kit with its banned cells out of use: 185 cells, 17 of them
flip-flops and one tie cell. ``flow/flags_eco.tcl`` then works on the
kit-update ECO database:

1. The patch's cells are added under the prefix ``flags_eco_``, its
   flip-flops as ``sg13g2_sdfrbpq_2``. Its inputs join the nets that
   ``eco/flags/edits.tcl`` names: 320 bits of the S5 window register, the
   16 position selects, the S6 class and option-continuation flags, bits
   75 to 78 of the prefix row register, three S10 flags, and the APB word
   address, direction, refuse flag and read-data hold select.
2. The D pins of ten flip-flops move to the patch's outputs: S11 verdict
   (2), reason (4), counter class (2) and fragment record, and bit 4 of the
   APB read data register (the ID revision).
3. Sixteen nets at the Liberty fanout limit of 8 get a buffer (``tap``)
   that takes one load and the new loads: the 13 position selects and
   ``taken_addr[12]``, ``taken_addr[2]`` and ``req_write``. For the last
   three the load handed over is one of an existing cell.
4. Placement, clocks and scan as the specification describes. The clock
   leaves near the S6 select logic are full, so the S6 flip-flops stand
   beside the nearest leaf with room, 100 to 725 um from the logic's aim.
5. Repairs of the new nets alone (every existing cell and net dont_touch):
   six buffers and two tie cells.
6. Only the changed nets are routed again.

The last repairs of the kit-update ECO (``flow/hold_fix.tcl`` with its ECO
settings) then run on sign-off's extraction of the routed edit and found
nothing to repair: no clock pin over its slew, no driver over its load and
no hold miss. ``flow/flags_names.tcl`` renames what they add (nothing in
this run). The whole stage took 8 minutes on 8 threads, five of them in
sign-off's extraction for the last repairs.

========================================== ============================
Figure (run 10c)                           Value
========================================== ============================
instances added                            209 (185 patch, 16 taps, 8
                                           repairs)
instances changed, resized or moved        0 changed master, 0 resized,
                                           0 moved (sign-off's frozen
                                           check)
pins of existing instances moved           20: 10 D pins, 3 loads handed
                                           to taps, 7 scan inputs
                                           (``eco/flags/changed_pins.txt``)
nets with changed pins                     620, of which 409 existing
                                           nets lost their wires
nets rerouted (sign-off's frozen check)    1,040
new flip-flops, scan chains                17, on 7 clock leaves; 17
                                           chains, each new flip-flop
                                           behind one on its own leaf
new cells from their aims                  6.6 um mean, 62.3 um at most
wire length                                7,089,862 to 7,178,666 um
                                           (+1.25%)
incremental global route                   618 nets, overflow 136 against
                                           adjusted capacity before its 3
                                           repair passes, 34 after; every
                                           edge with free tracks
detailed route                             672 violations in the first
                                           pass, 0 after the second; 9
                                           antenna jumpers, no diode
hold buffers                               3,062, 1.63% of cell area
                                           (1.64% in run 08h)
========================================== ============================

The layout has no spare cells, so this is not a metal-only ECO: the new
cells change the base layers (active, poly, contacts and Metal1 of the
cells) at their sites, and their wires and the rerouted nets change Metal1
to Metal5. TopMetal1 and the grid are unchanged. The new cells stand in a
column along the S5 window register, at the mouths of the table SRAM
channels (S9 comparison and the policy stages) and at the APB block:

.. image:: 10_layout.png

Attempts
--------

=== ====================================================== ================================================
Run What changed                                           Result
=== ====================================================== ================================================
10a new flip-flops on the nearest leaf with room, where    sign-off slack: setup -4.278 ns at the slow
    the data put them; taps left unplaced                  corner into the S6 lifetime flip-flop (3.6 ns of
                                                           slew over 850 um), -1.80 to -1.96 ns on four APB
                                                           read data bits behind the taps, which the
                                                           legalizer had put far away
10b flip-flops moved beside their leaf's nearest           equivalence: not equal at bit 4 of the APB
    flip-flop, taps placed, repairs of the new nets        read data: the refuse register presets to 1, so
                                                           the netlist holds its complement, and the patch
                                                           read it as the flag
10c the patch reads the complement                         every sign-off timing item passes; the
                                                           netlist equal to the patched RTL
=== ====================================================== ================================================

In run 10a the placement put each new flip-flop where its data pulled it,
and the nearest clock leaf with room was up to 880 um away, so the S6
flip-flops were driven by a ``_1`` gate over a long wire. Run 10b moves the
flip-flops to their clock leaf and lets the combinational cells follow,
and repairs the new nets; the taps now take part in the placement.

Sign-off's equivalence against a fresh synthesis of the patched RTL left
five registers undecided (``u_pending.pend_in_use[1:5]``, the count of
pending entries in use): that synthesis maps the 64-input count apart from
the release 1.0 synthesis (315 against 329 cells in its cone), and its
solver gave up at 50,000 conflicts. Equivalence checking also had no answer after 890
s. The reference netlist of release 1.1 is therefore the release 1.0
synthesis with the synthesized patch logic joined by the same edits
(``eco/flags/splice.tcl``). Equivalence checking proves it equal to the patched RTL
(9 s), and the ECO netlist equal to it (3 s) and to the patched RTL
(32 s).

Timing
------

Sign-off's slack before (run 08h, the kit-update ECO) and after (run 10c),
by mode and corner, in ns, from the whole runs' figures:

==================== ========== ======== ========== ========
Mode, corner         setup 08h  hold 08h setup 10c  hold 10c
==================== ========== ======== ========== ========
func, slow           +0.156     +0.092   +0.100     +0.092
func, typical        +2.032     +0.062   +2.031     +0.062
func, fast           +2.339     +0.023   +2.337     +0.024
shift, slow          +27.044    +0.193   +27.041    +0.193
shift, typical       +28.019    +0.092   +28.018    +0.092
shift, fast          +28.583    +0.023   +28.582    +0.024
==================== ========== ======== ========== ========

The worst setup path moved from an SRAM read (+0.156 ns in run 08h) to
the APB read data, ``u_apb.taken_addr[11]`` to ``u_apb.core_rdata[24]``
(+0.100 ns), which the new loads on the word address and the tap that
takes one load of ``taken_addr[12]`` slowed by at least 56 ps. The new
paths meet setup with margin, and no hold buffer was needed.

Whole sign-off
--------------

``signoff run signoff/rag_guard_flags.toml`` on the working build of
commit cad56d1 gave SIGNOFF PASS with 30 checks passed (run 10c, the lines
in ``10_signoff_excerpt.txt``). It was run with ``--record``, which wrote
the database's rows of ``signoff.csv``. The run before it, on the same
layout, passed the same checks but the record, which had no rows yet, and
one earlier run with the fresh synthesis as reference ended with the five
undecided registers above.

================================ ======================================
Figure (run 10c)                 Value
================================ ======================================
setup, hold                      +0.100 ns (slow), +0.024 ns (fast)
clock slew at clock pins         90.1 ps at typical, at a new S7
                                 flip-flop (limit 150)
port register skew               0.106 ns (clk, slow), limit 0.5
power on the workload            95.61 mW (95.27 in run 08h)
static IR drop                   0.171% on VDD (2.05 mV), 0.109% on VSS
cell area                        1.7179 mm2 (1.7148 in run 08h)
DRC, LVS                         0 markers; LVS clean, SRAMs as black
                                 boxes; the kit's extra rules not run
bench, coverage, mutants         12 runs pass on the RTL and in gate
                                 simulation of both netlists; 100%
                                 lines, 99.4% branches; 30 of 30 and
                                 20 of 20 mutants caught
equivalence, frozen              equal to the reference netlist; ports,
                                 pins, pin order, outline and placement
                                 kept (no start cell moved or removed)
================================ ======================================

The project's own checks on the same database passed: scan shift through
all 17 chains (1,321 shift cycles), the four-state reset check of the
patched RTL, hold cells 1.63% of cell area, grid current at worst 34.5% of
the limit (Metal1), no banned cell, the 13 SRAMs as frozen, and the
structural comparison with the kit-update ECO netlist (209 instances
added, 20 pins moved as listed) and its rejection of a bad netlist.

Testbench
---------

The patched testbench keeps the release 1.0 tests, with only the expected
ID changed, and adds four tests, which run behind a release 1.0 test in
the same run because the sign-off command takes at most 12 runs:
``raflags`` (every Prf against every maximum at four lifetimes, lifetime 0
under maximum low, M and O against each forbid combination, the order
against DISABLED, ROLE, HOPLIMIT, SOURCE, FRAGMENT, BUSY, MALFORMED, PREFIX,
PENDING and the option hold, the header at every position of a first
window and of a chain continuation, option continuations never judged,
counter class 0), ``raflags_tables`` (write and read-back of every policy
value, entry 0 rewritten under traffic by read, modify and write, a plain
write clearing the policy, a policy change under a flood, table clear and
core reset, the ID read), ``raflags_workload`` (the workload with policies
on some profiles: 155.04 Mpps, latency 16 for every verdict, 169 RAFLAGS
drops) and ``raflags_random``. All 12 runs pass on the patched RTL, in
Verilator and in the four-state simulator. The new tests fail on the
release 1.0 RTL, on the ID and on the verdicts.

The sign-off command's standard mutant draw has one mutant in the new
logic (a lifetime bit), which is caught. Twenty hand-written mutants of
the new lines, run outside the sign-off command in the build folder, were
each caught by at least one run; three more did not apply to the text.
Draws with seeds 2 to 5 held two more new-logic mutants, both caught, but
seeds 2 and 5 fell below the bar of 26 of 30 (23 and 24) through survivors
in release 1.0 logic. The testbench now has directed checks for them, in
the runs whose subject they are: every source kind in every way of a row
(dhcp), extension headers at every position and length in first and
continuation windows with decoy DHCPv6 ports at the positions that start
no header (chains), option walks from every start position and prefix
entries of every length in every slot (options), pending entries continued
between their first and third ageing tick (pending), and fragment records
in both ways of every set across a core reset (core_reset). With them, the
draws of the release 1.1 configuration catch 27 of 30 (seed 2) and 29 of
30 (seed 5), and the standard draws of both configurations still catch 30
of 30 and 20 of 20.

Three survivors of seed 2 stay. The sign-off command did not prove them
equivalent; reading the RTL, each has no effect at the ports that the
interface defines:

* ``u_srctable.s7_read`` never reset: it only enables the load of the S8
  source data register, and every reader of that register uses it after
  its own read has loaded it again.
* ``u_apb_reset.sync_first`` never reset: APB leaves reset one ``pclk``
  edge earlier, and the interface leaves open how long ``apb_ready`` stays
  low after reset.
* ``s5_pkt_end[2]`` inverted in the RA length check: the limit is always a
  multiple of 8, so whether the packet end lies below it never depends on
  bits 2 to 0.

The S11 clock gate's enable stuck at 1 survives seed 5 for the same kind of
reason: the S11 registers then reload stale S10 values in idle cycles,
which nothing downstream uses, and the testbench already checks every
``vd_*`` output in every cycle.

Hand-off views
--------------

``make handoff-flags`` wrote the views of the release 1.1 database under
build/handoff/flags/ with the updated technology LEF and extraction rules,
and every check of the hand-off passed: the abstract against the DEF, the
kit of each extraction, the netlists' headers, the constraints read back
and the models' pins and arcs. ``make handoff-compare-flags`` timed the
model against the flat block at the slow corner:

================================ ====== ========== ========== ============
Ports (slow_1p08V_125C)          Count  Flat       Model      Difference
================================ ====== ========== ========== ============
``hdr_*`` inputs, setup          1,067  6.423 ns   6.423 ns   0.000 ns
APB inputs, setup                49     16.923 ns  16.923 ns  0.000 ns
``vd_*`` outputs, clock to out   44     3.894 ns   3.892 ns   -0.001 ns
APB outputs, clock to out        34     0.925 ns   0.926 ns   +0.001 ns
================================ ====== ========== ========== ============

Without the derate the flat block gives the window inputs 0.172 ns more
and the APB inputs 0.129 ns more, as on the other two databases (run
record Hand-off views of the frozen database).

Not checked
-----------

* The new logic in gate-level simulation with timing; the sign-off
  command's gate simulation runs the netlist without delays.
* The release 1.1 views in a chip top.
* The patch's choice of which load a tap takes: the three existing loads
  that moved were the last ones the database lists, not the least critical.
* The S6 flip-flops' data wires of up to 725 um are repaired with buffers
  and meet timing, but a clock leaf nearer the logic would need a new
  clock buffer, which was not tried.
