Design review
=============

The plan of ``rag_guard`` was reviewed before design work by working concrete
cases through it, and reviewed again after it had changed. Rows P1 to P14 and
the open risk come from the first review, rows S1 to S6 from the second. Every
fix stands in the Specification. A bench run marked as passing passed in the
sign-off command's bench check of the RTL with the fragment-key fix (commit
4f03d1a, twelve runs). A cover marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 8 24 16

   * - Row
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Pending-buffer read
     - A continuation's entry, sampled at edge 1, arrived 5.56 ns later with
       derate. About 0.8 ns was left in S2 for the wire, the merge and two
       walk steps, some 2 ns short.
     - serious
     - The entry is registered at edge 2 in its own stage. S2 decodes every
       eight-byte position, and the walk runs in S3 to S5. Latency stays 16.
     - Placed slow-corner timing: worst -0.016 ns, and the pending read
       path meets setup at sign-off (Run records, Clock tree, hold buffers
       and the flow checks, and Whole sign-off of the frozen design).
       test=chains and test=pending; pass.
   * - P2
     - First-fragment record timing
     - A first fragment dropped for ROLE wrote its record at edge 13. A
       non-first fragment three windows behind read at its own edge 9, before
       that write, and passed.
     - serious
     - Records are written and read in one stage (S12). The record of the
       packet directly ahead is taken by write-through.
     - test=fragments (1 to 8 windows behind); passes
   * - P3
     - Resume offset
     - A VLAN-tagged RA held at L3 offset 104 was re-presented from packet
       byte 104, which is L3 byte 86, and dropped as malformed. A second hold
       had no base to add to.
     - serious
     - ``vd_resume`` counts from L3 byte 0, and each entry keeps its resume
       base.
     - test=options (RA held twice, offsets checked); passes
   * - P4
     - Source check across a chain hold
     - An RA behind a 96-byte Destination Options header was not classified
       by S5, so it made no source lookup, and its continuation has neither
       addresses nor hop limit. Saving them took 117 bits.
     - serious
     - Every IPv6 packet with an open walk makes its source lookup in the
       first pass. Hits, hop-limit and link-local flags go in a 64-bit chain
       entry.
     - test=chains; passes
   * - P5
     - Held first fragment
     - A first fragment held on tag 5 recorded a hold. A later fragment one
       window behind took that hold with no tag of its own, and its
       re-presentation freed or misread entry 5.
     - serious
     - Only final verdicts are recorded. A held first fragment records when
       its continuation decides, and later fragments pass meanwhile.
     - test=fragments; passes
   * - P6
     - Stale continuation state
     - Ageing freed the tag of packet A and packet B reused it. A's late
       continuation then merged B's state and could pass. A continuation five
       cycles after its hold read the macro before the queued write.
     - serious
     - Tags carry a 4-bit generation. A claimed entry is never aged. Reads are
       served from the write queue.
     - test=pending; passes
   * - P7
     - APB reset alone
     - ``presetn`` pulsed while a table write waited for a free cycle. Its
       late acknowledge completed the next transfer, which was never carried
       out.
     - serious
     - ``presetn``, synchronized into ``clk``, resets the core half.
       ``apb_ready`` stays low after the reset until the core half is idle.
     - test=apb_reset; passes
   * - P8
     - APB counter read
     - Drops to one counter at cycles c and c+1. The waiting APB read took
       port A at c+16 on the address that port B was writing, and returned
       undefined data.
     - serious
     - APB counter reads go through the update pipeline and its forwarding.
     - test=counters; passes
   * - P9
     - Table-write wait
     - With two slots, RAs needing continuations made a lookup in every
       cycle, and ``apb_ready`` stayed low for the whole flood.
     - minor
     - After 32 waiting cycles the access takes the cycle. The displaced
       packet is dropped with BUSY and counted.
     - test=tables; passes
   * - P10
     - Test mode
     - Reset synchronizers on the chains drove asynchronous resets, so
       shifting cleared flip-flops.
     - minor
     - In ``test_mode`` the synchronizers are bypassed and every SRAM's MEN is
       held low.
     - Scan shift simulation through every chain (all 17 chains shift correctly on the routed netlist of the first layout)
   * - P11
     - Reset of SRAM input registers
     - A reset during a write moved WEN and the address inside the macro's
       setup and hold window.
     - minor
     - Those registers have no asynchronous reset, and MEN is low in reset.
       Row S2 completes the fix.
     - test=core_reset and test=apb_reset; passes
   * - P12
     - SRAM column height
     - 1,544 um of macros in pairs, with 60 to 80 um channels and 40 um
       halos, came to 2,264 to 2,664 um against a 2,550 um core, with no room
       for the back-end logic.
     - serious
     - Two groups: the nine table macros down from the north-east corner, the
       four back-end macros in the south-east corner, back-end and verdict
       logic between them.
     - Floorplan height check: columns of 1,349 and 605 um in a 2,385 um
       core, first placement at 62.3% (Run record, First layout at full size)
   * - P13
     - Density after the kit-update ECO
     - The groups blocked about 1.9 mm2, so 1.9 mm2 of cells started at 61%
       of the free area and reached 76 to 80% after tree, repair and the ECO,
       with 9 um2 assumed per scan flop.
     - serious
     - Density is budgeted, starting utilization counts cells after the scan
       swap, and ``OPTION_SLOTS`` stays within what routes. The LEF gives
       1.81 um2 per ``sdfrbpq`` flop, not 9.
     - First placement at 62.3% of the core and routed without overflow
       (Run record, First layout at full size). ECO trial on the frozen
       layout with the updated kit (Run record, Closure of the frozen
       layout, ECO trial): every banned cell swapped, setup +0.300 ns, hold -0.106 ns
       at the fast corner on 1,441 ends, 1,368 of them from S5 into S6,
       whose gated branch arrives 0.15 ns late; a buffer-only hold fix
       needed 1,982 buffers (18,000 um2, 2.66% hold share with the frozen
       hold cells), over the limit. With one delay buffer removed from the
       S6 trunk, 197 ends and 270 buffers; cell area +4.3%, utilization
       68.0% after legalization. ECO run 08h (Run record, Kit-update ECO):
       cell area +1.8%, hold share 1.64%, SIGNOFF PASS on the updated kit
       (setup +0.156 ns, hold +0.023 ns)
   * - P14
     - Walk steps per stage
     - One step took 0.85 ns of select, 0.36 ns of fan-out and 1.0 ns of add
       and checks (0.45 ns more for headers). Two steps came to 5.2 to 6.1 ns
       before wire at the slow corner.
     - serious
     - Per-position decode in S2, and both walks by precomputed jumps.
     - Placed slow-corner timing: worst -0.016 ns; sign-off setup slack
       +0.133 ns (Run record, Whole sign-off of the frozen design)
   * - P-risk
     - Gated-branch skew
     - Window stages are register to register across differently gated
       branches. Their hold at the fast corner tolerates only about 0.17 ns
       of skew.
     - open risk
     - None in the logic. The gated branches are balanced to that skew, and
       hold repair takes what remains within the hold-buffer budget.
     - Clock tree measurement: mean skew between consecutive window stages
       within 0.02 ns, worst window-stage hold 0.062 ns at the fast corner
       before any hold buffer (Run record, Clock tree, hold buffers and the
       flow checks)
   * - S1
     - Rogue DHCP server
     - A rogue DHCPv6 server answered from another source port to client
       port 546 (DHCPv4: to port 68). The packet was classed as other and
       passed.
     - serious
     - Server messages are recognized by source port 547 or destination port
       546, and by source port 67 or destination port 68.
     - test=dhcp; passes
   * - S2
     - Asynchronous reset assertion
     - ``rst_n`` fell at an arbitrary phase while a table write was issued.
       MEN and WEN changed inside the macro's setup window, and a source or
       prefix row, which no reset restores, was left corrupt.
     - serious
     - The assertion of ``rst_n``, and of ``presetn`` for the core half, is
       synchronized into ``clk``. Every MEN comes from a synchronously
       cleared register.
     - The reset synchronizers assert on a clock edge (structure), and the
       recovery and removal checks of sign-off timing, which pass. test=core_reset
       (tables kept through a reset in mid-traffic); passes
   * - S3
     - Valid RA behind a long chain
     - An authorized RA behind a long extension chain had options that also
       ran past its continuation's window. It was dropped (CHAIN) instead of
       held again, so the router's RA never passed.
     - serious
     - The continuation gets an option hold with a new tag. Resume bases are
       kept in 64 x 11 flip-flops.
     - test=chains; passes
   * - S4
     - 61-bit source key
     - The ways compared the low 61 bits of the interface identifier, so one
       entry authorized eight identifiers that differ in the top three bits.
     - serious
     - The way holds all 64 bits. Its valid and kind bits moved to spare bits
       of the same profile's prefix entry, which is read with every lookup.
     - test=ra_policy (top three bits differ) and test=tables; passes
   * - S5
     - Prefix options in a later fragment
     - A fragmented RA carried its prefix-information options in a
       non-first fragment, which is never walked. The first fragment passed,
       the later one passed on its record, and a rogue prefix got through.
     - serious
     - An RA in a first fragment is dropped with FRAGMENT, and the drop is
       recorded, so its later fragments are dropped too.
     - test=fragments; passes
   * - S6
     - Counter forwarding
     - A counter read samples at edge 16 and its write lands at edge 19. With
       two updates forwarded, drops three cycles apart to one counter met on
       one address on both ports, drops four apart read before the write was
       usable, and counts were lost.
     - serious
     - Forwarding covers the four updates ahead, for updates and APB reads.
     - test=counters; passes

Neither review checked power beyond a rough estimate, current density in the
grid, or the fast-corner SRAM views, which are characterized at -55 C while
the cells are at -40 C. The Specification, sections Power and Clock tree,
marks those figures as estimates.

Release 1.1: RA flag policy
---------------------------

The plan of the RA flag policy (Specification, section Release 1.1: RA flag
policy) was reviewed before its patches were written, by working cases
through the plan, the interface and specification of release 1.0, and the
RTL of classification, policy and the prefix table. The layout was not part
of that review. Rows R1 to R3 are its findings; the cases that it worked
without a fault are listed below the table.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 8 24 16

   * - Row
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Preference of a withdrawing router
     - Profile maximum low. An authorized router withdraws with Router
       Lifetime 0, which must carry Prf 00 (medium). It was dropped with
       RAFLAGS, so hosts kept the departed router as their default until
       its old lifetime ran out, and a non-default router was always
       dropped.
     - serious
     - The preference is judged only when the Router Lifetime (bytes 6 and
       7) is not 0; one more bit is carried from S6.
     - test=raflags: lifetime 0 with Prf 00 and 01 under maximum low, and
       the same RAs with lifetime not 0
   * - R2
     - Rewriting entry 0 cleared the policy
     - The policy forbids M. Software replaces source way 0 by the release
       1.0 procedure, whose last write of entry 0's word writes bits 79:75
       as 0, and an RA with M set then passes.
     - minor
     - Entry 0's word is written by read, modify and write (Interface,
       section Tables), and the testbench's entry writes keep the policy.
     - test=raflags_tables: entry 0 rewritten under traffic with the
       policy set
   * - R3
     - Release not visible to software
     - A driver for both releases sets M forbidden. A release 1.0 block
       stores and reads back the bit but passes RAs with M set, and its ID
       is the same.
     - minor
     - Revision field in ID bits 7:4, 1 for release 1.1. The release 1.0
       bench passes with only its expected ID changed.
     - test=raflags_tables: ID read

Worked without a fault: the order of RAFLAGS against MALFORMED, PREFIX,
PENDING and the holds; the exemption of option continuations, whose first
window held the header and passed before it could be held; the prefix row
read for every RA window, chain continuations included, with a displaced
lookup dropped by BUSY first; the flags byte always inside the window; code
14 within the 4-bit reason and the fragment record; hold-buffer room for
about 30 new flip-flops. The tests of these cases are listed in the run
record Release 1.1 ECO.

Release 2.0
-----------

The plan of the power recovery respin (Specification, section Release 2.0:
power recovery respin) was reviewed twice. Rows V1 to V5 come from the review
of the plan, rows T1 to T8 from a review of the specification's section and
of the draft RTL, by working cases through them. That review also ran
release 1.1's RTL and the draft side by side, module by module, and found no
difference at any output. A cover marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 8 24 16

   * - Row
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Levers of the power target
     - Gating by packet class was already built in release 1.1, and what
       is left of it reaches about 5 mW against the 9.61 mW needed.
     - serious
     - Breakdown by instance before any RTL change; levers aimed at what
       is clocked in every cycle.
     - Run record Power breakdown of release 1.1; the power goal of the
       whole sign-off passes at 85.23 mW (run 13j); 79.77 mW in run 14e
   * - V2
     - Bench held by the lock
     - With the locked pending row ``*`` a broken bench run could be
       listed, or a run dropped from design.json, and still land.
     - serious
     - Empty bench pending list at release; CI compares the bench runs
       with release 1.1's twelve.
     - ``make bench-runs`` and its rejection of a dropped run (CI); the
       release run (planned)
   * - V3
     - Unclocked spare flip-flops
     - Spare flip-flops with tied clock pins would be unclocked registers
       that fail the constraint check, the early and flow checks, and the
       chains.
     - serious
     - Clocked from the nearest ungated leaf, on that leaf's chain, D
       tied; the scan check fails on a flip-flop off every chain.
     - ``make spare-cells`` and the scan shift simulation with their
       rejection cases (CI)
   * - V4
     - Pins that follow the SRAM column
     - The verdict and APB pins were placed relative to the SRAM column, so
       70 um channels moved the top verdict pin from 950.0 to 918.0 um.
     - serious
     - Pins from a committed list taken from release 1.1.
     - The floorplan check and its moved pin (CI); the frozen check of the
       whole sign-off passes (run 13j)
   * - V5
     - Spare group coverage
     - 60 groups on a 200 um grid do not cover the free core (about 74
       needed) or the SRAM channel strips.
     - minor
     - 71 groups fitted to the free core, small groups in every strip.
     - ``make spare-cells``: farthest cell 133 um from a spare cell
   * - T1
     - What proves that release 2.0 equals release 1.1
     - The equivalence check compares the netlist with the release 2.0
       RTL, so a gate enable without its ageing term is on both sides and
       passes, while the outputs differ from release 1.1 at cycle 365.
     - serious
     - A lockstep simulation of release 1.1's RTL against release 2.0's,
       with resets, shift mode and APB traffic, and its rejection of the
       gate without the ageing term. The specification no longer claims
       the equivalence check for it.
     - ``make lockstep`` (600,000 cycles, 106 core and 112 APB resets) and
       ``make lockstep-bad-caught`` (CI)
   * - T2
     - Power budget arithmetic
     - A spare flip-flop on an ungated leaf with quiet data takes 6.49 uW
       plus 1.89 uW of leaf, not 0.022 pJ a cycle, so L4 is about -1.6 mW;
       L1 has 104 gates at 3.3 uW, not 12; the budget table left out the
       pclk flip-flops.
     - minor
     - Budget corrected to about 13.8 mW against 9.61 mW; gating the hold
       entries of S12 and S13 (0.8 mW) is kept in reserve.
     - The power of the whole sign-off: 85.23 mW (run 13j); the clock
       network rose by 2.5 mW, so L2 did not hold. The clock tree of run
       14e gave 79.77 mW
   * - T3
     - Reset of gated registers in simulation
     - The core reset is low from time 0, so a two-state simulation sees no
       falling reset edge, and a gated register with only its write term in
       the enable never resets (AGE read 0).
     - minor
     - Each reset module holds its gates open until ``reset_done`` is set
       at the first edge after the reset.
     - The locked bench in the simulator and in sign-off's bench
   * - T4
     - Deep gate enables
     - The pending entry gates take ``c14_alloc``, the decoded lowest
       free entry, and continuation reads decode ``s0_index`` from the
       port registers, both against the gates' early clock.
     - minor
     - Kept; the clock gating checks of the layout decide.
     - Sign-off's slack check passes (run 13j); its report was not read
       for the gate enables one by one
   * - T5
     - Verdict pins beside the back-end column
     - With 120 um back-end channels the column's keep-out reaches die y
       741.6 um, above vd_resume[0..6] at 702.7 to 738.8 um.
     - minor
     - At 100 um the global route stopped (runs 13e and 13g), so the
       channels stay 120 um and the detour of the seven pins is stated in
       the Specification and the Integration notes.
     - none; the pins are unchanged and the frozen check passes
   * - T6
     - Spare check after a metal-only ECO
     - A spare cell used by a metal-only ECO fails the tie rules of the
       spare check.
     - minor
     - None yet; a list of used spare cells that the check exempts is
       left for the first metal-only ECO.
     - none
   * - T7
     - No spare flip-flop on pclk
     - A fix to the APB slave that needs a register cannot be made in
       metal.
     - minor
     - None yet; left open.
     - none
   * - T8
     - Floorplan figures without a record
     - The channel widths named no run.
     - minor
     - Run record of the release 2.0 layouts.
     - Run record Release 2.0 layout

Release 2.1: monitor mode by a metal-only ECO
---------------------------------------------

The plan of release 2.1 (Specification, section Release 2.1: monitor mode by
a metal-only ECO) was reviewed by working cases through the plan, the
interface and specification of release 2.0, the verdict stages, the
configuration registers and APB slave of the RTL, the spare cell script and
the release 2.0 sign-off configuration. Rows M1 to M5 come from that review.
Rows F1 to F5 are the project's own findings on release 2.0, fixed in this
release.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 8 24 16

   * - Row
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ECO fitted to a rebuild
     - A later flow change moves one hold buffer in the rebuilt release
       2.0. The ECO maps onto the rebuild, and the frozen check and the
       layer comparison compare with that same rebuild and pass, although
       the base layers differ from the signed-off database.
     - serious
     - The DEF digest and every GDS layer's digest of a clean build of
       commit 676b614 are committed; the ECO stops unless its start equals
       them, and the layer comparison is made against that record.
     - ``make monitor-start-check`` and its rejection of a mirrored filler
       cell (CI); ``make monitor-layers`` and its rejection of a changed
       Activ digest (CI)
   * - M2
     - Fanout of a tapped net
     - The reset leaf of CTRL.enable has 8 sinks, so the monitor register's
       RESET_B on it makes 9.
     - minor
     - The ECO stops on a tapped net at the limit. RESET_B takes
       ``clknet_leaf_206__004860_`` (7 loads, 19 um away); no tapped net
       passes 8.
     - the ECO's own fanout stop; sign-off's electrical check on the ECO
       database
   * - M3
     - Spare hold buffers outside the hold share
     - A spare buffer used for hold keeps its ``spare_*`` name, and the
       hold share counted only ``hold*`` instances.
     - minor
     - The hold share check counts listed spares whose function begins with
       ``hold buffer``. No spare serves as a hold buffer in release 2.1:
       the new paths hold by 0.263 ns or more at the fast corner.
     - ``make hold-share-bad-caught`` with a listed spare buffer; the hold
       share of the ECO database
   * - M4
     - Core reset in a log-only trial
     - With CTRL = 3, ``rst_n`` alone clears CTRL and guarded packets leave
       as DISABLED drops until CTRL is written again.
     - minor
     - No change to the function: the guard fails closed. The interface's
       reset section states the outcome.
     - bench test ``monitor_core_reset`` (core reset in mid-traffic, access
       in the first cycle after it); ``monitor_apb_reset`` for ``presetn``
   * - M5
     - CTRL writes and their timing
     - A write from monitor alone to enable alone drops the nine windows
       between S7 and S16 as DISABLED, and ``apb_ready`` rises 7 to 10
       ``clk`` cycles after the register changes.
     - minor
     - The interface gives, for each bit, the range of verdicts around a
       CTRL write that may show either setting; software changes one bit
       per write.
     - bench test ``monitor_ctrl`` (the six one-bit transitions under one
       window a cycle, checked against the ranges)
   * - F1
     - Scan enable timed in no mode
     - Both modes held ``scan_en`` by case analysis, so no transition of it
       was timed, and no protocol said when the tester may move it.
     - serious
     - The protocol is stated (10 to 30 ns after the edge at the pins);
       mode ``shift`` times ``scan_en`` against it with a budget of 7.5 to
       30 ns from the mean clock arrival, in both databases. The tree
       meets it with more than 7 ns of setup and hold slack, so nothing is
       pending.
     - Run record Scan enable in shift mode; sign-off slack, sdc and
       constrained checks of both databases
   * - F2
     - Unconstrained endpoint in the hand-off SDC
     - Read back, the shift view left
       ``u_apb.u_core_sync.sync_first[2]`` unconstrained: the view check
       took the timer's raw list, which counts pins reached only by a
       bounded reset path.
     - minor
     - The view check counts an endpoint as timed when a path with a
       required time reaches it, and fails on any other; views of both
       releases rewritten.
     - ``make handoff`` (both releases) and ``make handoff-bad``, whose
       view without the reset bound fails on two unconstrained endpoints
   * - F3
     - Strip rule of the spare cell check
     - The rule saw 12 of the 13 SRAM pin strips and missed
       ``u_src_way3``'s, which faces the verdict region.
     - minor
     - Strips are found from every SRAM's pin edge.
     - ``make spare-cells-strip-bad-caught`` (CI): the check fails with
       that strip's small groups removed
   * - F4
     - Port registers described as placed at their pins
     - Release 2.0 places the verdict registers 216 to 2,352 um from their
       pins; the specification still said they stand next to them.
     - minor
     - Text corrected with the figures of ``make port-distance``
       (worst output slack 1.120 ns at ``vd_handle[7]``).
     - ``make port-distance`` on release 2.0's final layout
   * - F5
     - Channel finding in three copies
     - The SRAM channel mouths were found separately by the macro
       placement, the channel buffers and the channel eviction, which
       could drift apart.
     - minor
     - One procedure, ``flow/sram_channels.tcl``, used by all three; the
       spare cell check keeps its own free-core finding.
     - a rebuild of release 2.0 from synthesis: DEF and every GDS layer
       equal to the record of commit 676b614 (the ECO's start check)

Release 3.0: 175 MHz speed grade
--------------------------------

The plan of release 3.0 (Specification, section Release 3.0: 175 MHz speed
grade) was reviewed by working cases through the plan, the specification's
SRAM read path, port budgets, clock tree and power breakdown, the interface,
constraints, sign-off configurations and run records, the RTL of the window
stages and the SRAM Liberty views. Rows G1 to G5 come from that review.
Rows H1 to H4 are the project's own findings on the way to release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 8 24 16

   * - Row
     - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Power lever without a basis
     - The plan credited the S0 to S6 window copies with 34.4 mW and asked
       to cut their bytes. 34.41 mW is every gated flip-flop of release
       2.0, the copies are 26.79 mW, and they keep only the bits that a
       later stage reads, so the lever gives about nothing.
     - serious
     - Levers from release 1.1's breakdown: hold entries behind gates, table
       reads only where their data is used, and the S3 to S5 copies as a
       three-entry store (Specification, subsection Power levers); the
       faster layout's cost taken from release 3.0's first layout.
     - run records Release 2.1 power at 5.714 ns and Release 3.0 layout;
       sign-off's power goal
   * - G2
     - Power goal not measured on the run
     - Sign-off averages power over the whole workload run, most of whose
       cycles are APB transfers paced by ``pclk``, so 90.0 mW was not
       release 2.0's energy per window at 5.714 ns.
     - serious
     - Release 2.1's final database measured with sign-off's power at
       5.714 ns on the same run and corner: 84.53 mW, the goal in
       ``signoff/rag_guard.toml`` under the locked 90.0 mW ceiling.
     - run record Release 2.1 power at 5.714 ns (run 20a); sign-off's
       goals check
   * - G3
     - SRAM clock advance not derived
     - The plan asked 0.75 to 0.95 ns, which its own budget does not
       give, and would have cost every SRAM input path 0.2 ns.
     - minor
     - The advance of each macro type derived from its Liberty at the
       layout's slew and load (0.863 to 0.978 ns on release 2.1's wires);
       the SRAM clock pins on a branch of their own aimed 1.60 ns ahead of
       their earliest capture register on the tree's estimates (1.29 to
       1.61 ns on the routed layout).
     - ``make clocks-signoff`` (each pin against its type's figure, seen
       failing on release 2.1's layout); sign-off's slack on the read paths
   * - G4
     - Verdict registers at their pins
     - The output minimum delay of 0 counts from the mean clock arrival, so
       a register right at its pin has almost no hold margin at the fast
       corner.
     - minor
     - No verdict register is moved. The distance check fails on negative
       setup slack at the slow corner or negative hold slack at the fast
       corner, not on a distance, and reports both.
     - ``make port-distance``, and ``make port-distance-bad-caught`` with
       the output budget raised to 4.5 ns
   * - G5
     - The block kept the whole IR-drop limit
     - The drops of the block's grid and the chip's TopMetal2 grid add, so
       a block at 24 mV fails 2% with any chip drop.
     - minor
     - The block holds 1% (12 mV) from its feed points and the chip grid
       the other 1%; the locked limit is 1%, and the specification and
       integration notes state the split.
     - sign-off's ir check
   * - H1
     - Global route over capacity at the channel mouths
     - At 5.714 ns the first global route of release 3.0 ran 1,021 tracks
       over the adjusted capacity, most at the mouth of the pending buffer
       and counters' channel and in the die's east margin, where routes from
       the channels' far ends ran north.
     - minor
     - Rows end at the mouths of the channels' blocked middles, so the
       grid's via stacks leave their tracks; back-end channels of 140 and
       100 um; the die's east margin closed to signal wires away from the
       east pins.
     - run record Release 3.0 layout (the first global route of each run)
   * - H2
     - Strip spare flip-flops on far leaves
     - Deep in its channel a strip spare flip-flop hung on a leaf at the
       channel's mouth, up to 0.98 ns late in release 2.0; moved to a
       neighbour's leaf it came 0.24 ns early, on a leaf that fed clock
       gates, with up to 192 ps of clock slew at typ.
     - minor
     - A clock buffer beside each strip spare flip-flop takes the tree's
       sink in its place.
     - ``make clocks-signoff`` (strip spare arrivals against the other
       registers); sign-off's clocks check
   * - H3
     - Monitor fault three cycles late not caught by the bench
     - At 5.714 ns the locked bench's CTRL writes land 9.42 to 9.97
       periods before the acknowledge edge, so a setting three cycles late
       stays inside the interface's range.
     - minor
     - Kept as a sign-off fault listed in ``tb/pending``; a second fault
       entry shows the lockstep against release 2.1 catching it.
     - sign-off's faults check
   * - H4
     - Lockstep through shift mode with the window store
     - With ``scan_en`` high every entry gate of the window store opens, so
       a window in flight across a shift stretch differs from release
       2.1's copies, though neither has a defined verdict in the circuit.
     - minor
     - The lockstep stops windows and APB transfers 300 cycles before each
       shift stretch and starts them 50 after it.
     - ``make lockstep`` (600,000 cycles, 33 stretches) and
       ``make lockstep-bad-caught``
