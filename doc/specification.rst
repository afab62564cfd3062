Specification
=============

``rag_guard`` is the IPv6 router-advertisement guard and rogue-DHCP-server
filter of a campus access switch with 48 x 1 GbE ports and four 10 GbE
uplinks. The switch's parser presents one 128-byte header window per ``clk``
cycle, aligned at the L3 header, and the block returns a pass, drop or hold
verdict with a reason code for it 16 cycles later. Every window takes the same
16 cycles, continuations included, and neither side can stall the other. At
155 MHz (releases 1.0 to 2.1) the block accepts 155 million windows a
second, against the switch's 131 Mpps at minimum frame size; release 3.0
runs at 175 MHz for a derivative with six 10 GbE uplinks and 160.7 Mpps
(section Release 3.0: 175 MHz speed grade).

The block is one flat level on IHP SG13G2 with 13 SRAM macros and 53,378
cells at trial synthesis (the run record Trial synthesis at OPTION_SLOTS = 8).
Its ports, registers, tables, reason codes and the outcome wherever two
requests meet are given in the Interface document, which is binding and is
not repeated here.

Operation
---------

A window is registered at the port with no logic in front of the register.
The next two stages decode the L3 header and, once for each of the 16
eight-byte positions of the window, the type, length and next offset of an
extension header or RA option starting there. The header walk then follows
at most six extension headers. Each step is a 16-way select of a precomputed
next position, so no walk steps through the window byte by byte. The
upper-layer header gives the class: RA, DHCPv6 server, DHCPv4 server,
non-first fragment or other.

A guarded packet, and an IPv6 packet whose walk is still open at the window's
end, reads the row of its VLAN profile from all nine table memories. The four
source ways are compared with the full 64-bit source key. The RA option walk
places up to ``OPTION_SLOTS`` options in slots, and every slot checks its
prefix-information option against the four allowed prefixes of the profile.
The policy stage turns role, hop limit, source, fragment state, option errors
and prefix results into the verdict and the first failed check.

A first fragment records its final verdict under its fragment key, and a
non-first fragment takes the verdict of the latest record with its key. Every
drop updates the counter of its port and class. Software loads the tables,
port roles and the enable bit over APB, and reads the counters.

An RA whose options outrun the slots or the window is held, and so is a packet
whose extension chain runs past the window. The hold verdict returns a tag
and the L3 offset from which the switch re-presents the packet. The
continuation carries the tag in ``hdr_tag`` and follows the same pipeline.
Its saved state is read from the pending buffer at edge 1 and registered at
edge 2, one stage ahead of the walk.

``OPTION_SLOTS`` is 8, as the Interface document states, which is the top of
its accepted range of 2 to 8. At 8 the trial synthesis gave 53,378 cells and
the first layout routed at 155 MHz (the run records Trial synthesis at
OPTION_SLOTS = 8 and First layout at full size), so the value stays. The
requirements' size of about 105,000 cells (1.9 mm2) was an estimate made
before the RTL. No value of ``OPTION_SLOTS`` comes nearer to it, and no logic
is added to reach it. The corrected planned size is therefore 53,378 cells.
The sign-off limits carry a ceiling of 210,000 cells, twice the estimate,
because synthesis settings alone move the count by half, and the size check
bounds the synthesized count by it.

The RTL is frozen at commit 4f03d1a, the last change to rtl/ (the fragment
key read back from a chain entry). Coverage at the freeze is 100% of lines
and 99.4% of branches over the twelve bench runs, and the coverage check runs
at every landing from then on. A later RTL change needs a reason from a
report, a review or a failing test. The outline at the freeze is a die of
1,851.84 x 2,407.86 um (4.459 mm2) with a core of 1,831.68 x 2,385.18 um.
From the freeze on, the sign-off limits bound the die area at 4,459,000 um2.

Pipeline
--------

A window is sampled at edge 0 and its verdict is launched from the output
register at edge 16. Stage *k* ends at edge *k*. The window itself is carried
to S9, the last stage that reads it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Input register, with no logic in front.
   * - S1
     - L3 decode: IPv4 header, IPv6 fixed header, addresses, hop limit and
       lengths. A continuation's tag is checked against the valid bit and
       generation of its entry, and at edge 1 the entry is claimed and the
       pending buffer samples it.
   * - S2
     - Per-position decode at each of the 16 eight-byte positions, and the
       IPv4 upper-layer fields at IHL x 4. The pending entry is registered,
       from the macro or from the write queue.
   * - S3 to S5
     - Header walk, six headers at most. A chain continuation's stored next
       header and header count enter in S3. Fragment header and chain errors.
   * - S6
     - Upper-layer classification, fragment key hash, lookup request and table
       arbitration. The SRAM pin registers of the nine table macros are loaded.
   * - S7
     - Table macros sample. First half of the option walk.
   * - S8
     - Table read data registered with no logic in front. Option walk ends
       with the slot positions, overrun and resume offset.
   * - S9
     - Source compare over four ways. Each slot extracts 16 bytes at one of 16
       positions. The prefix row is registered again for the slots.
   * - S10
     - Prefix compare in each slot against the profile's four entries.
   * - S11
     - Policy: verdict, reason, counter class, fragment record or lookup, hold
       entry and resume offset.
   * - S12
     - Pending entry allocated for a hold and queued. Fragment ways sample. A
       record writes port B of one way, a lookup reads port A of both, and a
       first fragment whose hold found no entry records its PENDING drop.
   * - S13
     - Fragment read data registered.
   * - S14
     - Fragment tag compare and select, with write-through of the record made
       at the previous edge. Final verdict, tag and resume offset. Counter
       request registered.
   * - S15
     - Verdict carried. Counter read address registered.
   * - S16
     - Output register drives ``vd_*``.

The counter update runs on after the verdict has left. Port A of ``u_cnt``
samples at edge 16, its data is registered at edge 17 and incremented with
forwarding, the write registers are loaded at edge 18 and port B writes at
edge 19.

If placed timing needs it, a walk may jump two steps at once (precomputed
next-of-next positions) and the split between S3 and S8 may move. The
latency stays 16.

Stage interfaces
----------------

Signals between units carry the stage in their prefix. ``sK_`` is registered
at edge *K*. ``cK_`` is combinational in the cycle that ends at edge *K*.
``p2_`` is the pending read data registered at edge 2, which belongs to the
window then in S2.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Boundary
     - From, to
     - Signals
   * - edge 0
     - ``rag_ingress``, ``rag_pending``
     - ``s0_valid``, ``s0_cont``, ``s0_tag``
   * - edge 2
     - ``rag_pending``, front end
     - ``p2_tag_ok``, ``p2_entry[63:0]``, ``p2_base[10:0]``
   * - edge 5
     - front end, tables
     - ``s5_profile``, the row address of the lookup
   * - S6
     - front end, ``rag_config``
     - ``c6_lookup``, answered by ``c6_lookup_go``, ``tbl_grant`` and the
       table access fields, and registered as ``s6_busy``
   * - edge 6
     - front end, option walk, tables, policy
     - ``s6_valid``, ``s6_window``, ``s6_handle``, ``s6_port``,
       ``s6_class``, ``s6_src_key``, header flags, fragment key, option
       position, base, packet end, hold fields and error flags
   * - edge 8
     - tables, ``rag_config``
     - ``s8_src_data[255:0]``, ``s8_pfx_row[319:0]``
   * - edge 8
     - ``rag_optwalk``, slots and policy
     - ``s8_window``, ``s8_slot_valid``, ``s8_slot_pos``,
       ``s8_opt_malformed``, ``s8_overrun``, ``s8_opt_resume``
   * - edge 9
     - tables, slots and policy
     - ``s9_src_hit[2:0]``, ``s9_pfx_row``
   * - edge 10
     - slots, policy
     - ``s10_slot_malformed``, ``s10_slot_prefix_bad``
   * - edge 11
     - policy, back end
     - ``s11_valid``, ``s11_verdict``, ``s11_reason``, ``s11_class``,
       fragment record and lookup fields, ``s11_hold_entry``, ``s11_resume``
   * - S12
     - ``rag_pending``, ``rag_fragtrack`` and top
     - ``c12_alloc_ok``, ``c12_tag``
   * - S14
     - ``rag_fragtrack``, top
     - ``c14_hit``, ``c14_drop``, ``c14_reason``
   * - edge 14
     - top, ``rag_counters``
     - ``s14_count``, ``s14_count_addr``
   * - APB
     - ``rag_apb``, ``rag_config``
     - ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``,
       ``req_done``, ``req_rdata``, ``req_error``
   * - configuration
     - ``rag_config``, units
     - ``cfg_enable``, ``cfg_age``, ``cfg_roles``, ``pend_in_use``,
       ``cnt_rd_*``, ``cnt_clear``

``s6_class`` is 0 for other, 1 for RA, 2 for a DHCPv6 server message, 3 for a
DHCPv4 server message and 4 for a non-first fragment. An option continuation
has class 1 and a continuation with a bad tag class 0. ``s11_class`` is the
counter class of the Interface document, section Counters.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Module
     - Stages
     - Job
   * - ``rag_guard``
     - all
     - Top: ports, reset synchronizers, S12 to S16 registers, final verdict
   * - ``rag_ingress``
     - S0 to S2
     - Input register, L3 decode, per-position decode
   * - ``rag_walker``
     - S3 to S5
     - Extension-header walk, fragment header, chain errors
   * - ``rag_classify``
     - S6
     - Upper-layer class, ports, RA type and code, lookup request, fragment
       key
   * - ``rag_optwalk``
     - S7, S8
     - RA option walk, slot positions, overrun and resume offset
   * - ``rag_optslot``
     - S9, S10
     - One per slot: extraction and prefix-information check
   * - ``rag_srctable``
     - S6 to S9
     - Source ways, 64-bit compare with the valid and kind bits of the
       prefix row, table writes
   * - ``rag_pfxtable``
     - S6 to S9
     - Prefix banks, row registers, table writes
   * - ``rag_policy``
     - S7 to S11
     - Port roles (64 ports), hop limit 255, verdict, reason and hold entry
   * - ``rag_fragtrack``
     - S12 to S14
     - Fragment ways, valid and round-robin bits, write-through select
   * - ``rag_pending``
     - S0 to S2, S12
     - Pending buffer, tag check and claim, allocation, ageing, write queue,
       resume base flip-flops
   * - ``rag_counters``
     - S15 to edge 19
     - Drop counters, read-modify-write with forwarding, APB counter reads
   * - ``rag_apb``
     - ``pclk`` and ``clk``
     - APB3 slave and the request and acknowledge crossing
   * - ``rag_config``
     - S6
     - Registers, table access arbitration and table clear
   * - ``rag_sram_sp256x64``, ``rag_sram_tp256x32``, ``rag_sram_sp64x64``
     -
     - SRAM wrappers. ``*_DLY`` tied to 1, BIST inputs tied off, MEN gated by
       ``test_mode``
   * - ``rag_clock_gate``, ``rag_sync``, ``rag_reset_sync``
     -
     - Cell wrappers: ``sg13g2_slgcp_1``, two-flop synchronizer, reset
       synchronizer

Memories
--------

Sizes are those of the kit's LEF views. Every macro has its signal pins on
Metal2 along one long edge (the south edge in R0), its supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) on Metal4, and obstructions on Metal1 to Metal4.

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 22 20

   * - Instances
     - Macro
     - Size (um)
     - Contents
     - Access
   * - ``u_src_way0`` to ``u_src_way3``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 64-bit key of source way *e*, one row per profile
     - Read at edge 7 for every lookup. An APB write changes one 32-bit half
       by bit mask.
   * - ``u_pfx_bank0`` to ``u_pfx_bank4``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 320-bit row per profile: four 80-bit entries with prefix, length,
       prefix valid, and source way valid and kind
     - As the source ways
   * - ``u_frag_way0``, ``u_frag_way1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - First-fragment records: [31:8] tag, [7] drop, [6:3] reason
     - Port A reads for a lookup, port B writes a record, both at edge 12
   * - ``u_cnt``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - Drop counters at ``{class[1:0], port[5:0]}``
     - Port A reads at edge 16, port B writes at edge 19
   * - ``u_pend``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - One pending entry per tag index
     - Read for a continuation at edge 1. Writes from a two-entry queue in
       cycles with no read.

The macros cover 9 x 93,180.53 + 3 x 96,266.63 + 50,489.13 = 1,177,914 um2
(1.178 mm2), above the earlier estimate of 0.96 mm2.

The following state is in flip-flops, so a core reset clears it at once: the
valid bits (2 x 256) and round-robin bits (256) of the fragment ways, the
valid bits of the 256 counters, and the valid bit, 4-bit generation, age and
11-bit resume base of each of the 64 pending entries, with the two-entry
write queue. The source and prefix tables are not reset. They hold random
data after power-up, and software clears or writes them before it sets
``CTRL.enable`` (the Interface document, section Tables).

A table lookup is made only for a packet that needs one. An APB table access
takes the first cycle with no lookup and, after 32 waiting cycles, the next
cycle, whose packet is then dropped with BUSY. A table clear writes one row of
all nine macros in each of 256 cycles.

The two-port macros have no collision handling, and their datasheet gives no
write-to-read timing across the ports. The design therefore never presents one
address on both ports at one edge. Fragment records are written and read in
S12, and the record of the packet directly ahead is taken by write-through in
S14. A counter read, for an update or for APB, takes every update that is one
to four cycles ahead of it from the forwarding registers. Counting edges from
the first update's window, an update *k* cycles behind it to the same counter
reads at edge 16 + *k*, while the first write reaches the macro at edge 19. A
write is read back from the macro no sooner than two edges after it, so the
macro alone serves *k* = 5 and beyond. An APB counter read waits for a cycle
with no update and, after 32 waiting cycles, defers that update by one
register to the next free cycle.

Pending entries
---------------

A pending entry is 64 bits and holds one of two layouts. The resume base of
each entry (the L3 offset of the continuation's window byte 0, which is the
hold's ``vd_resume``) is kept in 64 x 11 flip-flops beside the macro, so it
needs no room in either layout.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Layout
     - Bits
     - Field
   * - chain hold
     - 63
     - 0
   * -
     - 62:55
     - next header of the header not reached
   * -
     - 54:52
     - extension headers walked so far
   * -
     - 51:40
     - packet end *E*
   * -
     - 39
     - hop limit is 255
   * -
     - 38
     - source is link-local
   * -
     - 37, 36
     - source table hit as router, as DHCPv6 server
   * -
     - 35
     - first fragment
   * -
     - 34:27
     - fragment set ``H[7:0]``
   * -
     - 26:3
     - fragment tag ``H[31:8]``
   * -
     - 2:0
     - 0
   * - option hold
     - 63
     - 1
   * -
     - 51:40
     - packet end *E*
   * -
     - others
     - 0

An option hold needs no earlier results, because an RA is held for its
options only when it has failed no check, and an RA in a first fragment is
dropped before it can be held. A chain hold of an IPv6 packet carries the
source lookup of its first pass, since the continuation holds neither the
addresses nor the hop limit. IPv4 packets are never held.

Policy and reasons
------------------

The checks of each class and their order, the reason codes and the counter
class of each drop are given in the Interface document, sections Policy,
Reason codes and Counters. The policy stage applies them in S11 from these
inputs:

* BUSY from the arbiter in S6, whatever the class.
* TAG and CHAIN from the front end. A continuation with a bad tag is not
  examined further.
* DISABLED from ``CTRL.enable`` and ROLE from the port role registers.
* HOPLIMIT and the link-local source from the front end and the source hits
  from S9, or all three from the pending entry for a chain continuation.
* FRAGMENT from the first-fragment flag of the walk or of the entry.
* MALFORMED from the RA header check in S6, the option walk in S8 and the
  slots in S10. PREFIX from the slots.

An option continuation checks only BUSY, DISABLED, MALFORMED (its own options)
and PREFIX. A packet that fails nothing and has an overrun or an open walk is
held, unless it is a chain continuation with an open walk (CHAIN) or its
resume offset is above 2,047 (PENDING). A hold that finds no free entry or a
full write queue in S12 becomes a PENDING drop, which a first fragment records
in the same stage.

Changes after the second review
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Subject
     - Design now
     - Replaces
   * - DHCP server class
     - A server message is recognized by UDP source port 547 or destination
       port 546 (DHCPv6), and source port 67 or destination port 68
       (DHCPv4).
     - Source port only
   * - Reset assertion
     - The assertion of ``rst_n``, and of ``presetn`` for the core half of
       the crossing, is synchronized into ``clk``. Every MEN comes from a
       register without asynchronous reset whose input is forced to 0 in
       reset.
     - Asynchronous assertion
   * - Chain continuation with overrunning options
     - Gets an option hold with a new tag. The resume base of every entry is
       kept in 64 x 11 flip-flops.
     - Dropped with CHAIN
   * - Source key
     - All 64 bits of the interface identifier (or ``{32'h0, address}``) are
       stored and compared. The way's valid and kind bits are in the spare
       bits 72 to 74 of entry *e* of the same profile's prefix row, which is
       read with every lookup.
     - 61-bit key with valid and kind in the same word
   * - RA in a first fragment
     - Dropped with FRAGMENT, and the drop is recorded, so its non-first
       fragments are dropped too.
     - Checked like any RA, leaving options in later fragments unchecked
   * - Counter forwarding
     - Covers the four updates ahead of a read.
     - Two updates

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 24 44

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Sinks
   * - ``clk``
     - 5.714 ns in ``func`` (6.45 ns before release 3.0), 40 ns in ``shift``
     - 0.19 ns, 0.05 ns
     - Datapath, tables, configuration, every SRAM, core half of the crossing
   * - ``pclk``
     - 20 ns in ``func``, 40 ns in ``shift``
     - 0.6 ns, 0.05 ns
     - APB slave and its half of the crossing

The two clocks are asynchronous. Every crossing is a request and acknowledge
handshake through ``rag_sync``, and the address and data are held while the
request passes the synchronizer. The constraints bound each crossing, and the
reset inputs, to one core period with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Reset
     - Logic reset
     - Assertion
     - Release
   * - ``rst_n``
     - Pipeline, pending entries and queue, fragment valid and round-robin
       bits, counter valid bits, port roles, ``CTRL``, ``AGE``, table
       arbitration, core half of the crossing apart from its acknowledge
       and idle flags
     - two ``clk`` stages
     - two ``clk`` stages
   * - ``presetn``, ``pclk`` half
     - APB slave
     - at once
     - two ``pclk`` stages
   * - ``presetn``, core half
     - Core half of the crossing: request synchronizer, acknowledge and
       idle flags
     - two ``clk`` stages
     - two ``clk`` stages

A core reset alone (``rst_n``) empties the pipeline, so windows in flight get
no verdict, and it frees every pending entry, sets every generation to 0,
drops every fragment record and clears every counter. Port roles, ``CTRL``
and ``AGE`` return to their reset values. The source and prefix tables keep
their contents. Because the assertion is synchronized, the core enters reset
on a clock edge, and a table write under way completes. ``clk`` must run
while ``rst_n`` is low. The APB slave is not reset, and the core's in-reset
state reaches it through a two-stage synchronizer in ``pclk``. The core half
keeps its acknowledge, read data and error through a core reset, so an answer
already given stays unchanged until the slave has taken it.

An APB reset alone (``presetn``) resets the slave at once and, synchronized
into ``clk``, the core half of the crossing. A table access that the core half
has taken is completed, and one that it has not seen is abandoned. The
in-flight flag of the core half survives ``presetn`` and is cleared only by
``rst_n``, so the slave starts no new transfer until an access that the core
half has taken is complete. Registers, tables, counters and traffic are
untouched.

No port accepts a transfer while the logic behind it is in reset:

* Windows are ignored while the core is in reset and until the third rising
  edge of ``clk`` after ``rst_n`` rises. The window sampled at that edge is
  taken.
* An APB access phase that begins while the core is seen in reset completes
  at once with ``apb_slverr`` and no effect. A transfer that the core has
  not answered when the reset arrives completes with ``apb_slverr``. One that
  it has answered completes with that answer, or with ``apb_slverr`` when the
  slave sees the reset before the acknowledge, so a read returns its own data
  or an error.
* While ``presetn`` is low the slave is in reset and completes no transfer.
  After ``presetn`` rises, ``apb_ready`` stays low until the core half is
  idle, so the first transfer waits and then completes normally.

The SRAM address, data, mask and write-enable registers have no asynchronous
reset, and every MEN register is cleared synchronously, so no reset cuts an
access short and none starts in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks and use
   * - ``func``
     - 0
     - 0
     - ``clk`` at 175 MHz (155 MHz before release 3.0), ``pclk`` at 50 MHz
   * - ``shift``
     - 1
     - 1
     - Both clocks at 25 MHz. Reset synchronizers bypassed, every SRAM
       disabled, clock gates open.

Scan
----

Every flip-flop is on one of 17 chains. Chains 0 to 15 hold the ``clk``
flip-flops and chain 16 the ``pclk`` flip-flops, so no chain mixes clocks. No
chain ends on the first stage of a synchronizer. The chains are stitched in
the layout by location after global placement, and in the RTL ``scan_out`` is
0. The test enable of every clock gate is ``scan_en``, and in ``test_mode``
the reset synchronizers pass the reset ports straight through and the SRAM
wrappers hold MEN low. The constraints give the tester a quarter of the
shift period at each end of a chain.

Chains 0 to 15 share the ``clk`` flip-flops evenly, to within a few
flip-flops since they are stitched by location, and one load takes the
longest chain times 40 ns. The scan shift check traced the chains in the
routed netlist of the first layout and found all 17,023 flip-flops of the
trial synthesis on them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 15
     - ``clk``
     - 1,057 to 1,059 each, 16,932 in all
   * - 16
     - ``pclk``
     - 91
   * - One load
     -
     - 1,059 x 40 ns = 42.4 us

Floorplan and clocking
----------------------

Sizes below are computed from the trial synthesis, and the first layout
measured them at full size. Each measured figure names its run record, and
the table at the end of this section gives the source of every figure,
including those that later runs will give. Figures that rest on the SRAMs'
Liberty views or datasheets, on typical energies or on vectorless activity
are estimates and are marked as such.

SRAM read path
~~~~~~~~~~~~~~

Every SRAM's read data is registered with no logic in front of the register,
apart from the pending buffer's select between the macro and its write queue.
After global placement each capture register is put in the pin strip in
front of its DOUT pin (``flow/capture_flops.tcl``), the pending buffer's
with its select in the rows behind it. A register that placement has
already put behind inverters alone stays where it is.
The read path is therefore clock to DOUT, the wire to the capture flop and its
setup, within 6.45 - 0.19 = 6.26 ns. The table takes clock to DOUT from the
slow Liberty (1.08 V, 125 C) for a clock slew of 0.19 to 0.35 ns at the macro
pin and a DOUT load of 10 to 34 fF (a capture flop of 2.6 fF and the channel
wire). The rising edge is the slower one.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ns
     - 1P 256x64
     - 2P 256x32
     - 1P 64x64
   * - Clock to DOUT
     - 5.24 to 5.34
     - 5.34 to 5.44
     - 5.24 to 5.34
   * - With 5% late derate
     - 5.50 to 5.61
     - 5.61 to 5.71
     - 5.50 to 5.61
   * - Left of 6.26 ns, worst case
     - 0.65
     - 0.55
     - 0.65
   * - Left with the SRAM clock 0.4 to 0.6 ns early
     - 1.05 to 1.25
     - 0.95 to 1.15
     - 1.05 to 1.25
   * - Left after capture setup (about 0.3 ns, ``sdfrbpq_1``)
     - 0.75 to 0.95
     - 0.65 to 0.85
     - 0.75 to 0.95

Without the early branch the two-port macros would leave about 0.25 ns for
the wire, the clock-path derate and the extra capacitance of the kit-update
ECO, which is too thin. The SRAM clock pins are therefore on a short branch of
the tree that arrives 0.4 to 0.6 ns ahead of the mean register arrival at the
slow corner. The advance costs the SRAM inputs little. Their setup is at most
0.97 ns (MEN and WEN), which still leaves more than 4.6 ns for the pin
registers, and their hold (0.84 to 1.10 ns on address and data at the slow
corner for these slews) gains the advance. The 5% derate on the clock paths
beyond their common point also comes out of this margin.

The first layout bears this out (the run record First layout at full size).
Placed with ideal clocks, and so with no advance, two SRAM read paths missed
at the slow corner. In the tree of that layout the SRAM clock pins arrive at
the early end of the latency, and the routed design meets setup everywhere.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Slow-corner setup slack (ns)
     - Placed, ideal clocks
     - Routed, with the tree
   * - Pending read data (``p2_entry``)
     - -0.13
     - 0.21 or more
   * - Fragment way words (``s13_way0_word``)
     - -0.09
     - 0.21 or more
   * - Worst path of the design
     - -0.54 (recovery through the test-mode reset bypass, timed because
       ``test_mode`` is free in the layout's constraints)
     - 0.21

The advance that the designed tree gives the SRAM clock pins, and the read
slack that remains with it, come from the clock tree run.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, and every
window input and verdict output is registered at the port.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Ports
     - External
     - Left inside
     - Taken by
   * - ``hdr_*``
     - 2.6 ns in
     - 3.66 ns
     - Input buffer, wire and the setup of the input register (about
       0.3 ns at the slow corner)
   * - ``vd_*``
     - 2.9 ns out
     - 3.36 ns
     - Clock to Q of the output register (0.35 to 0.54 ns at the slow
       corner, by its load), output buffer and wire into 40 fF
   * - ``apb_*``
     - 9 ns in and out
     - 10.4 ns
     - Slave logic on ``pclk``

Both core budgets leave ample time. What binds at the ports is the skew of
the port registers against the mean clock arrival, which sign-off bounds, and
the hold against input and output delays of 0. Port registers are therefore
on the main tree. They are placed for their logic and not next to their
pins, because the budgets leave room for the wire.

In release 2.0's final layout (run 14e's database, which the release run of
commit 676b614 rebuilt unchanged) the 44 verdict registers stand 216 to
2,352 um from their pins, and the output budget still leaves at least
1.120 ns. ``flow/port_distance.tcl`` (``make port-distance``) traces each
``vd_*`` output to the flip-flop that drives it, measures the Manhattan
distance from the flip-flop's middle to the pin's middle, and times the
output at the slow corner. The figures below use sign-off's extraction of
that database (``PORT_SPEF=build/signoff/rag_guard/parasitics/slow_1p08V_125C.spef``),
and sign-off's own timing gives the same worst slack. With the flow's
extraction the worst slack is 1.123 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Ports
     - Bits
     - Register to pin (um)
     - Output setup slack, slow corner (ns)
   * - ``vd_handle``
     - 16
     - 216 to 2,352
     - 1.120 (``vd_handle[7]``, 2,147 um) to 2.588
   * - ``vd_resume``
     - 11
     - 300 to 572
     - 2.233 to 2.590
   * - ``vd_tag``
     - 10
     - 466 to 536
     - 2.518 to 2.589
   * - ``vd_reason``
     - 4
     - 386 to 470
     - 2.572 to 2.670
   * - ``vd_verdict``
     - 2
     - 459 to 479
     - 2.549 to 2.567
   * - ``vd_valid``
     - 1
     - 261
     - 2.589

Fifteen of the ``out_handle`` registers stand 1,304 to 2,352 um from their
pins: thirteen in the north of the west region (die y 2,039 to 2,187 um)
and two at about die y 1,300 to 1,400 um. Each drives its pin through one
buffer, and ``out_handle[3]`` through two.

Outline
~~~~~~~

The die is a rectangle 1.3 times as tall as wide. Its starting utilization is
62%, counted as the cells after the scan swap (before the clock tree and
repair) plus the macros, over the core. Those cells are the synthesized
cells without the synthesis buffers, which the floorplan removes, with one
tie cell for each tied pin, as the floorplan's tie repair makes them, and
with every flip-flop widened to its scan version. The swap widens
``sg13g2_dfrbpq_1`` (12.96 um) to ``sg13g2_sdfrbpq_1`` (16.80 um) and
``sg13g2_dfrbp_1`` (13.92 um) to ``sg13g2_sdfrbp_1`` (18.24 um), on rows
3.78 um tall:

* A_cells = A_synth - A_buffers + A_ties + 14.52 um2 x N_dfrbpq + 16.33 um2 x
  N_dfrbp
* A_core = (A_cells + 1,177,914 um2) / 0.62
* die width W = (4.6 m + sqrt(0.36 m\ :sup:`2` + 5.2 A_core)) / 2.6 and
  height 1.3 W, where m is the core margin on each side, about 10 um, which
  the outline rounds to whole sites (10.08 um) and rows (11.34 um)

The outline step computed it from the trial synthesis, and the floorplan
check measured it (the run record First layout at full size):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells without buffers, with their ties
     - 1,281,257 um2
   * - Scan growth (17,023 flip-flops)
     - 247,092 um2
   * - A_cells, after the scan swap
     - 1,528,349 um2
   * - Macros
     - 1,177,914 um2
   * - Core
     - 1,831.20 x 2,385.18 um (4.368 mm2)
   * - Die
     - 1,851.36 x 2,407.86 um (4.458 mm2), aspect 1.301
   * - Utilization after the scan swap
     - 62.0%
   * - Utilization placed (ties shared, repair buffers in)
     - 62.3%

The die stays within 7 mm2 for A_cells up to 3.16 mm2 with no margin, and
about 0.07 mm2 less for each 10 um of margin, so the outline has room for
about twice the cells of the trial synthesis.

SRAM columns
~~~~~~~~~~~~

The macros stand in two groups on the east side of the core, in face-to-face
pairs (R0 above MX) that share one pin channel of width c = 60 um. Backs of
neighbouring pairs stand b = 10 um apart. A keep-out of 5 um surrounds every
macro and also fills the gaps between backs. The nine table macros form a
column from the north-east corner down, ``u_pfx_bank0`` at the top, then the
other prefix banks and the source ways. They stand in four pairs and a last
R0 macro (``u_src_way3``) whose pins face the region below it. The back-end
macros form a column from the south-east corner up, in the pairs ``u_pend``
(MX) with ``u_cnt`` and ``u_frag_way1`` (MX) with ``u_frag_way0``.

* H_table = 9 x 118.78 + 4c + 4b = 1,069.02 + 4c + 4b
* H_back = 3 x 136.97 + 64.36 + 2c + b = 475.27 + 2c + b

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Height (um)
     - First layout
   * - Table column, H_table
     - 1,349.0
   * - Back-end column, H_back
     - 605.3
   * - Between the groups
     - 430.9
   * - Core
     - 2,385.2

The floorplan's height check gave these figures (the run record First layout
at full size). It fails when less than one channel is left between the
groups, which would take a core under 2,014.3 um tall, or A_cells under
about 0.75 mm2. The region between the groups holds the fragment, pending,
counter and verdict logic, where the ``vd_*`` pins leave the east edge.

Every net of a channel between two macros leaves through the channel's west
end, and on the horizontal layers (Metal3 and Metal5) alone. Filled with
logic by the placer, the channel of ``u_pfx_bank4`` and ``u_src_way0`` asked
for 442 nets across a west end of 248 tracks, or 278 with the global-route
adjustments of 0.5 on Metal2 and 0.3 on Metal3, and global routing failed. A
fence for the capture flops and a channel for each macro failed too, as the
run record First layout at full size shows. A placement blockage therefore
covers the middle of each of the six channels between two macros, and cells
stand only in a strip of 12 um along each row of pins, beyond the 5 um
keep-out. The capture flops of the read data stand there, and so do the tie
cells of the tied SRAM pins, which are not shared between pins so that no
tie net leaves the channel. The blocked middle is 60 - 2 x (5 + 12) = 26 um
tall. The channel below ``u_src_way3`` opens onto the region between the
groups and is not blocked. With these channels global routing cleared its
overflow and detailed routing ended with no violations.

The groups with their keep-outs and blocked channel middles cover 1.398 mm2
of the core. The west region, 1,041.7 um wide (the core width less 784.48 um
of macro and 5 um of keep-out), holds the window registers, the walks and
the slots. The compare logic sits at the west mouths of the table channels
and the configuration logic in the north of the west region. The macros
block Metal1 to Metal4, so no signal crosses a group except on Metal5, and
the floorplan needs none to.

Pins
~~~~

The west edge carries 1,067 pins: ``hdr_data`` (1,024), ``hdr_handle`` (16),
``hdr_tag`` (10), ``hdr_profile`` (8), ``hdr_port`` (6), ``hdr_valid``,
``hdr_ipv4`` and ``hdr_cont``. They are on Metal3 in the parser's bit order,
sideband at the north end, then ``hdr_data[1023]`` down to ``hdr_data[0]``,
spread evenly from 5 um below the top of the core to 5 um above its bottom.
The Metal3 tracks are 0.42 um apart, and the pin placement fails if pins come
closer than two tracks, so 1,067 pins need at least 895 um. The SRAM columns
alone make the core at least 2,014 um tall, which gives at least 1.88 um a
pin. In the core of the first layout, 2,385.18 um tall, the pins stand
2.23 um apart, about five tracks.

The east edge carries the 44 ``vd_*`` pins in the middle 60% of the 430.9 um
between the SRAM groups, 6.0 um apart. The north edge carries ``clk`` and
``rst_n`` at its middle, APB with ``pclk`` and ``presetn`` east of the middle
and short of the table column, and the 36 scan and test pins in its west
half.

Those are the positions of release 1.x, where the verdict and APB pins were
placed relative to the SRAM column. From release 2.0 every signal pin is
placed from ``flow/pins.txt``, which ``flow/pin_list.tcl`` (``make pin-list``)
takes from the final DEF of release 1.1, so the pins stay where the chip top
expects them wherever the SRAMs move. The floorplan check compares every
placed pin with that list: layer, shape, location, status and the order along
each edge.

Clock tree
~~~~~~~~~~

The ``clk`` tree has the short SRAM branch described above and 41 clock
gates (``sg13g2_slgcp_1``), one for each wide stage register of a unit, eight
of them in the slots. The window stages are register to register with no
logic between, across differently gated branches. At the fast corner a
``sg13g2_sdfrbpq_1`` launches in 0.15 ns at clock slews near 0.1 ns and
light loads, less 5% early derate, and its hold is about -0.09 ns. With the
0.05 ns hold uncertainty, those paths tolerate about 0.17 ns of skew before
wire delay (estimate). The gated branches are balanced to that.

The tree of the first layout was built with no bound on skew (the run record
First layout at full size):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - First layout
   * - ``clk`` sinks
     - 16,948
   * - Levels
     - 17
   * - Latency
     - 0.88 to 1.85 ns, SRAM clock pins at the early end
   * - Routed hold slack, worst
     - 0.27 ns

The skew between the gated branches of consecutive window stages, the hold
that it leaves at the fast corner, and the tree's latency with the designed
SRAM branch come from the clock tree run. The fast SRAM views are
characterized at -55 C and the cells at -40 C, so fast-corner SRAM hold
figures are estimates.

Power
~~~~~

The grid has Metal1 followpin rails (0.44 um) along the rows and TopMetal1
vertical straps, which are the block's supply pins. The straps are 4.0 um
wide with 4.0 um between ``VDD`` and ``VSS``, and a pair repeats every
100.8 um. The rails connect straight up to the straps. Metal5 carries supply
only over the SRAMs, in horizontal straps 2.0 um wide at a 10 um pitch that
cross each macro over its Metal4 supply pins and join TopMetal1 above.
``VDDARRAY!`` is joined to ``VDD``. Metal5 is kept off the logic rows: with
straps there, the grid generator left some Metal1 rails with no via stack up
to TopMetal1 (PDN-0179), and the rails reach the straps directly without
them. TopMetal2 is left to the chip.

The chip feeds the block from TopMetal2 straps that cross its TopMetal1 pins,
200 um apart on each rail, with vias down wherever a strap crosses a pin of
its net. The static analysis takes those crossings as ideal sources, 216 a
rail (18 pins by 12 straps), from the list that ``flow/supply_feed.tcl``
writes from the frozen DEF.

The grid is sized for 150 mW at 155 MHz (estimate). The Metal1 rails then
drop under 1 mV between TopMetal1 straps, and a TopMetal1 strap fed at its
two ends alone carries about 7 mA, against a limit of 60 mA, and drops about
11 mV.

The static drop is held within 2% per rail, 24 mV at 1.20 V, measured from
the TopMetal1 pins at the typical corner, where power is analysed. The chip's
own grid adds its drop to the block's. Currents per grid segment from the
same analysis are checked against the kit's DC electromigration limits.

The SRAMs draw at most about 94 mW at the typical corner, if every macro made
its largest access in every cycle: nine table reads at 49.6 pJ (69.2 mW), two
fragment reads at 26.0 pJ (8.1 mW), a counter read and write at 26.0 and
33.4 pJ (9.2 mW) and a pending write at 50.5 pJ (7.8 mW), all at 155 MHz.
This bound is an estimate from the typical Liberty energies. Real table
activity follows the share of guarded packets.

The first layout gives a vectorless estimate at the slow corner, with the
timer's default activity, fed over the TopMetal1 straps (the run record
First layout at full size):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (estimate)
     - First layout
   * - Power, slow corner
     - 141 mW
   * - Static drop on ``VDD``
     - 7.4 mV, 0.69% of 1.08 V
   * - Static drop on ``VSS``
     - 8.2 mV, 0.75%

The whole sign-off run of the frozen layout (run record Closure of the
frozen layout, run 07b) gives the figures at the workload's activity, at the
typical corner, with the sources above. They show the grid without Metal5
straps over the logic to be sufficient:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Frozen layout
   * - Power, workload, typical corner
     - 93.07 mW (clock 19.6 mW, SRAMs 12.7 mW)
   * - Static drop on ``VDD``
     - 1.43 mV, 0.119% of 1.20 V
   * - Static drop on ``VSS``
     - 1.33 mV, 0.111%
   * - Worst Metal1 rail current
     - 0.339 mA/um, 34% of the kit's DC limit
   * - Worst via and TopMetal1 current
     - 2.0% and 1.1% of their limits

The current figures are those of the project's grid current check on the
same analysis.

Hold buffers
~~~~~~~~~~~~

Hold buffers stay under 2% of the cell area in the frozen and in the ECO
database, 20,000 um2 for each mm2 of cells. At the routed cell area of the
first layout, 1.625 mm2, that is 32,500 um2, about 1,990
``sg13g2_dlygate4sd3_1`` (16.33 um2) in the frozen database or about 3,580
``sg13g2_buf_2`` (9.07 um2) in the ECO database, where delay cells are
banned.

About 1,640 SRAM data, mask, address and control pins are driven from
registers (139 on each table macro, 137 on ``u_pend``, about 83 on each
two-port macro). One delay cell on each would take 26,800 um2, 1.65% of the
routed cell area. At the slow corner, clock to Q of the pin register (0.33 to
0.45 ns derated) plus the SRAM clock advance, against the SRAM hold and the
uncertainty, leaves -0.4 to +0.2 ns before wire delay (estimate), so only
part of those pins need a buffer.

In the first layout, hold repair added 3,264 buffers of 33,497 um2, 2.06% of
the cell area and over the limit (the run record First layout at full size).
Only 44 stand on SRAM inputs, against 2,097 on other data pins and 990 on
scan inputs. A bound on the tree's skew cut them to 1.27 to 1.46% of the cell
area, but routed setup then failed by 0.12 to 0.36 ns. The count with the
designed tree comes from the clock tree run.

Kit-update ECO
~~~~~~~~~~~~~~

After the frozen design signs off, the updated kit is built by script from
the installed kit: capacitance (area and edge) x 1.12 on Metal1 to Metal5 and
x 1.08 on TopMetal1, in the technology LEF and the extraction rules alike.
The banned cells are ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``, the
drive-1 flip-flops that have a drive-2 version (``sg13g2_dfrbp_1``,
``dfrbpq_1``, ``sdfrbp_1`` and ``sdfrbpq_1``), and ``sg13g2_buf_1`` and
``sg13g2_inv_1``, since the kit has no separate clock cells. The ECO swaps
them, repairs on the new parasitics and reroutes what changed, keeping the
outline, the pins and the SRAM placement.

From the LEF, ``sg13g2_sdfrbpq_2`` is 17.28 um wide against 16.80 um for
``sg13g2_sdfrbpq_1``, one site of 0.48 um, so each scan flop grows by
1.81 um2 (2.9%). ``sg13g2_sdfrbp_2`` is 0.96 um wider than ``sdfrbp_1``
(3.63 um2), and ``buf_2`` and ``inv_2`` are one site wider than their drive-1
versions (1.81 um2). The ECO therefore adds 1.81 um2 x (N_sdfrbpq + N_buf_1 +
N_inv_1) + 3.63 um2 x N_sdfrbp, plus the change in hold buffers, about
0.018 mm2 for each 10,000 ``sdfrbpq`` flops. The trial synthesis has 17,011
``sg13g2_dfrbpq_1`` (the run record Trial synthesis at OPTION_SLOTS = 8),
which become ``sdfrbpq_1`` in the swap, so the flip-flops add 0.031 mm2.
N_buf_1 and N_inv_1 come from the frozen database, and the ECO's own area
and hold buffers from the ECO run.

The ECO run on the frozen layout (run record Kit-update ECO, run 08h)
swapped 16,741 ``sdfrbpq_1``, 9,034 ``buf_1``, 6,275 ``inv_1`` and 1,204
delay cells, removed one buffer of the S6 window stage's clock trunk, and
added 1,207 cells. The cell area grew from 1.684 to 1.715 mm2 (+1.8%), with
3,062 hold cells at 1.64% of it. The ECO keeps the outline, the pins and
the SRAM placement, its netlist is equivalent to the frozen one, and it
passes sign-off on the updated kit.

Density
~~~~~~~

Density in the free core is the area budget that binds. It is A_cells over
the core less what the SRAM groups block, which is the macros, their
keep-outs and the blocked middles of the channels. In the first layout the
groups block 1.398 mm2 of the core and leave 2.970 mm2 free. The placed and
routed cell areas follow from the placed utilization and the hold share in
the run record First layout at full size.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Cells (mm2)
     - Density
   * - After the scan swap
     - 1.528
     - 51.5%
   * - Placed
     - 1.543
     - 52.0%
   * - Routed, fill left out
     - 1.625
     - 54.7%
   * - After the ECO, flip-flops only (estimate)
     - 1.656
     - 55.8%
   * - Frozen layout, routed (run 07b)
     - 1.684
     - 56.7%
   * - ECO database, routed (run 08f)
     - 1.715
     - 57.7%

The clock tree, repair and hold buffers added 6.3% to the cell area, where
15 to 20% was planned. ``OPTION_SLOTS`` = 8 routes at this density, so the
size and the routing do not conflict. The ECO trial placement before the
freeze measures the last row with every drive-1 buffer and inverter swapped.

Sources of the figures
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Source
   * - Cell count, registers, clock gates, cell area
     - Run record Trial synthesis at OPTION_SLOTS = 8
   * - Outline, utilization, column heights, pin channels, timing, tree and
       hold buffers without a skew bound, vectorless power and drop
     - Run record First layout at full size
   * - Chain lengths
     - Scan shift check on the routed netlist of the first layout
   * - SRAM clock advance, gated-branch skew, read slack and hold buffers
       with the designed tree
     - Run record Clock tree, hold buffers and the flow checks
   * - Power, drop and grid current at the workload's activity
     - Run record Closure of the frozen layout
   * - Port register skew, crossings
     - Run record Closure of the frozen layout
   * - ECO area, density and hold buffers
     - Run record Kit-update ECO
   * - Throughput and latency
     - Testbench run ``test=workload``

Release 1.1: RA flag policy
---------------------------

Release 1.1 adds the check RAFLAGS to the RA's checks. Its fields, ranks,
order and outcomes are given in the Interface document, sections RA flag
policy, Tables, Reason codes and Counters. It is built as a functional ECO
on the kit-update ECO database, so that the chip keeps the block's outline,
pins, SRAM placement and nearly all of its layout. The frozen design and the
kit-update ECO are unchanged and still build. The RTL, model and testbench
changes are patches under ``eco/flags/`` that ``make flags-src`` applies to
a copy under ``build/flags/src``.

Pipeline
~~~~~~~~

The check uses the stages that already carry the RA, and the latency stays
16 cycles at one window per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S6
     - The one-hot upper-layer position that selects the ICMPv6 code byte
       also selects M, O and Prf from byte 5 and the OR of bytes 6 and 7
       (the Router Lifetime is not 0). Prf is turned into its rank, and the
       five bits are registered on the S6 window stage's gated clock.
   * - S7
     - M, O and the lifetime bit are kept only in a window that holds the
       RA header: class RA and not an option continuation. They are
       registered with the core reset, as the policy's own stage flags.
   * - S8
     - Carry.
   * - S9
     - The flags meet the policy bits 78:75 of the profile's prefix row,
       which the row register took at edge 8 with the rest of the row. One
       bit, RAFLAGS failed, is registered.
   * - S10
     - Carry.
   * - S11
     - The policy combine places RAFLAGS after MALFORMED and ahead of
       PREFIX, PENDING and the holds, with counter class 0.
   * - S14
     - A RAFLAGS drop takes no pending entry and, since an RA in a first
       fragment fails FRAGMENT first, is never a fragment record.
   * - S16
     - The ID register reads ``0x5241_4718``: revision 1 in bits 7:4.

Nothing is added between the SRAMs and their capture registers: the policy
bits are already in the prefix row register, whose bits 75 to 78 had no
load but the APB read path. The plan carried the policy bits and the five
flag bits to S11 (about 30 flip-flops). The comparison in S9 carries one
bit instead, and the check needs 17 flip-flops: 5 in S6, 5 in S7, 5 in S8,
1 in S9 and 1 in S10.

The flags select loads 320 bits of the S5 window register once each (the
flags byte's four bits and the two lifetime bytes at each of the 16
positions), and each of the 16 position selects five times.

Layout by ECO
~~~~~~~~~~~~~

The kit-update ECO database has no spare cells, so the change cannot be
metal-only. New cells go on free sites and their nets are routed, while
every other instance keeps its place and every other wire stays.

1. The patch logic, ``eco/flags/rag_flags_patch.v``, is the added logic
   with the netlist's nets as its ports. It is synthesized alone for the
   updated kit with the banned cells out of use (185 cells, 17 of them
   flip-flops, and one tie cell).
2. ``flow/flags_eco.tcl`` adds its cells to the kit-update ECO database
   under the prefix ``flags_eco_``, joins its inputs to the nets that
   ``eco/flags/edits.tcl`` names, and moves the ten flip-flop inputs that
   the change rewrites (S11 verdict, reason, counter class and fragment
   record, and bit 4 of the APB read data register) onto its outputs. A
   net at the Liberty fanout limit of 8 hands one load to a new buffer,
   which also drives the new loads.
3. Each new cell aims at the mean place of the pins that it shares a net
   with. The clock leaves near the new flip-flops' data are full, so each
   new flip-flop takes the leaf with room nearest its aim and stands beside
   that leaf's nearest flip-flop, and the other new cells follow. The cells
   are then legalized with every existing cell locked.
4. Each new flip-flop is a scan flip-flop on the gated clock of its stage
   (S6) or on the free-running clock with the core reset (S7 to S10),
   takes the scan enable and reset from the nearest leaf with room, and is
   stitched into a chain right behind a flip-flop on its own clock leaf.
   There are still 17 chains.
5. The new nets are repaired for slew, capacitance and fanout on
   placement estimates while every existing cell and net is dont_touch,
   and the repair's cells are legalized as in step 3.
6. Only the nets whose pins changed lose their wires and are routed again,
   by an incremental global route and the detailed router, with the
   Metal1 keep-out ring round each SRAM of the kit-update ECO.
7. The last repairs of the kit-update ECO then run on the sign-off
   extraction, and whatever they add takes the prefix as well.

``eco/flags/changed_pins.txt`` lists every pin of an existing cell that
changed net. The build compares its own list with it, and a structural
check compares the two netlists outside that list.

Verification of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference netlist of release 1.1 is the release 1.0 synthesis with the
synthesized patch logic joined by the same edits
(``eco/flags/splice.tcl``), and equivalence checking proves it equal to the
patched RTL. The ECO netlist is proved equal to that reference (by
equivalence checking and by the sign-off command's own check) and to the
patched RTL. A fresh synthesis of the patched RTL serves only for its size,
since it maps the count of pending entries apart from the release 1.0
synthesis, and neither check could pair that count with the ECO netlist.

The patched testbench runs the release 1.0 tests with only the expected ID
changed, and the tests of the flag policy behind them in the same runs.
The unchanged part of the layout is held by a structural comparison with
the kit-update ECO netlist and by the sign-off command's frozen check, which
keeps ports, pins, pin order, outline and placement: no cell of the
kit-update ECO database moved, was resized or was removed.

Release 2.0: power recovery respin
----------------------------------

Release 2.0 is a fresh implementation of the release 1.1 function on the
updated kit. Its workload power is at most 86.0 mW, 10% under release
1.1's 95.61 mW, measured as release 1.1 was measured (the sign-off
command's power on the final netlist with its extraction, the workload run's
activity, typical corner). Spare cells are placed for metal-only ECOs. The
function, register map, ID (revision 1), latency of 16 and throughput of one
window a cycle are those of release 1.1, and the testbench is release 1.1's.

Drop-in
~~~~~~~

Release 2.0 fits release 1.1's slot in the chip top unchanged. The die is
1,851.84 x 2,407.86 um (``DIE_SIZE``), and every signal pin is placed from
``flow/pins.txt``, a list taken once from release 1.1's final database by
``flow/pin_list.tcl``, with its layer, shape, location and status. The
TopMetal2 feed points and the grid on Metal5 and TopMetal1 are unchanged.
Release 1.x placed the verdict and APB pins relative to the SRAM column, so
that a wider column would have moved them. The floorplan check compares
every placed pin with the list, and the sign-off command's frozen check
compares ports, pins, pin order and outline with release 1.1's database,
which make builds from release 1.1's commit (``make release-build-1.1``).

The starting utilization is a result of the respin in that outline. It is
63.0% (cells after the scan swap, with the macros, over the core), against
the 62% from which the outline was derived.

Updated kit
~~~~~~~~~~~

The layout is built on the updated kit (Kit update ECO) from synthesis on.
Synthesis, placement, the clock tree and every repair read its technology
and cell LEFs and leave its banned cells out of use, so that every
flip-flop is a drive-2 scan flip-flop and hold buffers are ``sg13g2_buf_2``
or larger. The flow's wire values are a fit of sign-off's extraction of the
release 1.1 database with the updated rules (run record Wire model on the
updated kit). On the updated kit, sign-off extracts once with the kit's
rules and writes the same file for each corner, so the flow's corner factors
on wire capacitance are 1 at every corner, where release 1.0 took 1.12 at
the slow corner and 0.88 at the fast one.

Power budget
~~~~~~~~~~~~

The budget comes from the breakdown of release 1.1's sign-off power by
instance (run record Power breakdown of release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Group, release 1.1
     - mW
   * - Flip-flop internal power behind clock gates (13,869 flip-flops)
     - 34.38
   * - Flip-flop internal power on the ungated ``clk`` (3,080)
     - 20.18
   * - Flip-flop internal power on ``pclk`` (91)
     - 0.19
   * - Clock buffers, inverters and gates
     - 20.23
   * - SRAMs
     - 12.65
   * - Flip-flop switching, logic, hold, repair and port buffers
     - 7.96
   * - Leakage
     - 0.03
   * - Total
     - 95.61

The workload run presents a window in 31.5% of its cycles, so the window
copies S0 to S6 are clocked in that share of cycles and take 26.8 mW with
about 6.1 mW of their branches' clock cells. What is clocked in every cycle
is the ungated ``clk``. Of its 3,080 flip-flops, 2,425 are registers with
an enable (a hold multiplexer) that is rarely true: the pending entries,
the fragment valid and round-robin bits, the counter valid bits and the port
roles. At 6.49 uW each they take 15.74 mW, more than any one window copy.

The levers, with their estimated savings:

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 28

   * - Lever
     - Change
     - Saving, mW
     - Basis
   * - L1
     - Clock gates in the RTL for the enable registers of the pending
       buffer, the fragment ways, the counters, the port roles and the APB
       crossing, each gate enabled whenever any bit behind it can change
     - 12.8
     - 2,425 x (6.49 - 1.0) uW, less 104 gates at 3.3 uW; 1.0 uW is the
       worst that a low-duty gated flip-flop keeps in release 1.1
   * - L2
     - The leaves that fed those registers move behind the new gates
     - 2.3
     - half of 2,425 x 1.89 uW of ungated leaf power per sink
   * - L3
     - Hold buffers at 1.0% of cell area instead of 1.63%
     - 0.3
     - 0.76 mW x (1 - 1.0 / 1.63)
   * - L4
     - Spare flip-flops on ungated leaves
     - -1.6
     - 190 x (6.49 + 1.89) uW
   * - Total
     -
     - 13.8
     - against 9.61 mW needed, a margin of 4.2 mW (1.9 mW without L2)

Gating the hold entries of S12 and S13 by their valid (0.8 mW) is kept in
reserve. The sign-off of run 13j measured 85.23 mW: the flip-flops fell by
13.7 mW as L1 foresaw, but the clock network rose by 2.5 mW instead of
falling by L2's 2.3 mW, so the margin was 0.77 mW (run record Release 2.0
layout). With the window stages S0 to S2 clocked ahead of the mean, the tree
lost its padding chains, and the layout of run 14e measured 79.77 mW (clock
buffers 18.44 mW against 22.38, hold buffers 0.15 mW against 1.59), a
margin of 6.2 mW (run record Hold buffers and channel strangers).

A store of the S3 to S5 window copies written once per window and read in
place was estimated at 7.5 mW more. It is not used. Its read selects add
about 1,024 flip-flops and as many multiplexers where density already binds,
and L1 and L2 meet the target with margin.

Clock gates of the enable registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers that are loaded only now and then (table entries, valid vectors,
configuration words and the APB crossing's holding registers) stand behind
clock gates of their own. Each gate is a ``rag_clock_gate`` with its test
enable on ``scan_en``, placed in the module that owns the registers. The
registers keep their own write logic, that is the enable or hold
multiplexer, the clears and the data, so a gate only removes the clock edges
at which every flip-flop behind it would load its own value again. There
are 104 such gates in front of 2,447 flip-flops, which with the 41 gates of
the window stages, slots, tables and back end gives 145 gates. In release
1.1's sign-off power (typical corner, workload run) the 2,472 flip-flops with
a hold multiplexer on an ungated clock took 15.8 mW at their clock pins,
since each was clocked at every edge, and 2,447 of them are now gated. The
saving is an estimate until a layout of this design is analysed. In
synthesis the gates, their enables and four ``reset_done`` flip-flops add
603 cells and 7,294 um2 (53,541 to 54,144 cells).

.. list-table::
   :header-rows: 1
   :widths: 13 25 8 7 47

   * - Module
     - Registers
     - Bits per gate
     - Gates
     - Enable, and why it covers every write
   * - ``rag_pending``
     - One entry's ``valid``, ``generation``, ``age`` and ``base``
       (``g_entry[n]``)
     - 18
     - 64
     - ``c12_alloc[n]``, or a continuation read of index ``n``
       (``c1_read`` and ``s0_index`` equal to ``n``), or ``age_tick`` while
       ``valid``. These are the conditions of allocation, claim and ageing.
       A claim needs the generation compare as well, which is too deep to
       stand ahead of a gate, so the gate opens on every read of the index
       and the flip-flops decide the claim themselves.
   * - ``rag_fragtrack``
     - ``way0_valid``, ``way1_valid`` and ``round_robin`` of 16 sets
       (``g_sets[n]``)
     - 48
     - 16
     - The OR of the 16 sets' record writes, which is ``c12_record`` with
       ``s11_frag_set[7:4]`` equal to ``n``. Only a record writes these
       bits.
   * - ``rag_counters``
     - ``counter_valid`` of 16 counters (``g_valid[n]``)
     - 16
     - 16
     - ``cnt_clear``, or ``s17_update`` with ``s17_addr[7:4]`` equal to
       ``n``. These are the clear of every counter and the update of one.
   * - ``rag_config``
     - One word of port roles (``g_role[k].role``)
     - 32
     - 4
     - The word's register write, ``register_write``, ``sel_role`` and
       ``word[1:0]`` equal to ``k``
   * - ``rag_config``
     - ``age``
     - 16
     - 1
     - ``register_write`` and ``sel_age``
   * - ``rag_apb``
     - ``req_write``, ``taken_addr``, ``req_wdata``
     - 47
     - 1
     - ``take``, their only write
   * - ``rag_apb``
     - ``core_error``, ``core_rdata``
     - 33
     - 1
     - ``answer``, their only write
   * - ``rag_apb``
     - ``held_write``, ``held_addr``, ``held_wdata`` (on ``pclk``)
     - 47
     - 1
     - ``launch``, their only write

Every enable is built from registers with a few gates of decode. The one
exception is ``c12_alloc``, the decoded lowest free entry, which already
drives the entries' load multiplexers and is used as it is. The enables of
``held_*`` come from the APB input ports, whose 9 ns input delay leaves about
half of the ``pclk`` period.

The gates of ``rag_pending``, ``rag_fragtrack``, ``rag_counters`` and
``rag_config`` are also open while ``reset_done``, a flip-flop of each of
these modules on the ungated ``clk``, is 0. It is cleared by the core reset
and set at the first edge after the reset ends. The asynchronous reset pins
act without a clock, but a simulation that starts in reset sees no falling
reset edge and applies the reset only at a clock edge. Without it, ``age``
(reset value 4096) would read 0 in the testbench. A register holds the gates
open, so the reset tree drives no gate logic and keeps its polarity. The registers of
``rag_apb`` have no reset.

The remaining 25 enabled flip-flops on ungated clocks are in groups of one to
eight bits with enables of their own (``deferred_addr``, ``wait_count``,
``read_wait``, ``slot_valid`` and three single bits), where a gate would cost
about as much as it saves.

Outputs
^^^^^^^

Every output keeps its release 1.1 value in every cycle:

* In ``func`` mode a gated flip-flop still receives every edge at which its
  own logic could give it a new value, because the enable of its gate is
  true whenever any bit of the group is written, cleared, claimed or aged.
  At every other edge its logic gives its present value, which the closed
  gate keeps. The next value of each register is therefore the same at every
  edge, and every output with it.
* In ``shift`` mode ``scan_en`` is 1 and every gate passes the clock, so
  each flip-flop is clocked at every edge and is on its chain as before.
* The core reset and ``presetn`` act on the asynchronous reset pins, which
  do not depend on the clock, so every register takes its reset value at the
  same time as before. The ``rag_apb`` registers behind gates have no reset.
* In the first cycle after a reset the gates of the reset modules are open,
  since ``reset_done`` is still 0 at that edge. An open gate gives the
  register the same value as an ungated clock. From the second edge on the
  first point applies.

Equivalence checking proves the synthesized netlist equal to this RTL, which
cannot show that a gate enable is complete, since the RTL holds the same
enable. A lockstep simulation of release 1.1's RTL against this RTL, with
resets in mid-traffic, shift mode and APB traffic, compares every output at
every edge, and fails on a gate whose enable lacks its ageing term. The locked
testbench checks the outputs against the reference model in all twelve runs.

Floorplan
~~~~~~~~~

The SRAMs keep release 1.x's two groups and orientations. A pin channel
opens only at its west end, so every net of a channel leaves through that
mouth on Metal3 and Metal5, and a net between two channels runs out through
one mouth and in through the other. The channels are set from the
global-route congestion map and the routed timing of the first release 2.0
layouts (run record Release 2.0 layout):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Setting
     - Value
     - Reason
   * - Table SRAM channels (``MACRO_CHANNEL``)
     - 80 um
     - at 60 um the channel of ``u_pfx_bank4`` and ``u_src_way0`` needed
       521 nets across 274 tracks and global route stopped
   * - Back-end channels (``MACRO_CHANNEL_BACK_END``)
     - 120 um
     - each back-end pair holds a two-port counter SRAM with about twice a
       table SRAM's pins; at 80 um 25 gcell edges were left with no free
       track, and at 100 um the global route stopped
   * - Cell density in front of each mouth
     - 50% over 40 um
     - the channel's nets fan out there
   * - A buffer 60 um west of each mouth (``CHANNEL_BUFFER``)
     - for every net to SRAMs in several channels
     - a repair buffer in one channel that drove pins of another ran 1.3 mm
       of wire for 0.3 mm of distance

Each net that reaches SRAM pins in more than one channel gets a
``sg13g2_buf_8`` for each channel, placed 60 um west of the channel's mouth
(outside the mouth's density limit) and driving that channel's pins alone
(41 buffers on 17 nets in run 13j). Timing repair must not remove these
buffers, which are marked so.

A closed channel (two SRAMs face to face) holds only its own cells: the
capture flip-flops, the SRAM ties, the buffers in front of SRAM inputs, the
spare cells, the tree and buffer cells that drive any of these, and the
cells that their buffers drive. Every other cell in a closed channel is
moved 10 um west of its mouth before each legalization (before the clock
tree, after the tree's repair and after each repair on the global routes),
because such a cell brings its nets through the mouth as well. In the
``u_src_way1`` and ``u_src_way2`` channel these were 212 of 656 nets, with
352 tracks across the mouth, and the global route stopped (run record Hold
buffers and channel strangers).

Each clock gate is placed at the
middle of the flip-flops that it clocks before the tree is built. The table
column is 1,429 um tall and the back-end column 725 um, which leaves 231 um
between them for the verdict logic. The back-end column's keep-out reaches
die y 741.6 um, so the seven lowest verdict pins (``vd_resume[0]`` to
``vd_resume[6]``, 702.7 to 738.8 um) face its top, and their nets run 3 to
39 um north along the die edge.

Clock tree
~~~~~~~~~~

The tree is built from the gated branches: each clock gate stands at the
middle of its flip-flops, and the tree builder balances the branches to the
latest branch, except where a latency is set on purpose:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Sinks
     - Ahead of the mean, slow corner
     - Reason
   * - SRAM clock pins (``SRAM_CLOCK_ADVANCE``)
     - 0.58 ns asked
     - the read path from clock to DOUT takes most of the period
   * - S0 window registers
     - 0.36 ns
     - the header inputs' hold budget counts from the mean arrival, with no
       clock path in common with the capture register
   * - S1 window registers
     - 0.25 ns
     - the S0 to S1 copies keep their hold
   * - S2 window registers
     - 0.10 ns
     - the S1 to S2 and S2 to S3 copies keep their hold

The header inputs (``hdr_*``, budget 0.0 ns at least after the mean arrival)
reach S0 through one input buffer. With S0 at the mean, the 5% derates on
1.4 ns of latency at the fast corner, early at the reference register and
late at S0, took 0.14 ns of their hold, and 4,013 hold buffers padded the
1,024 ``hdr_data`` inputs (run 13j). Each copy between window stages shares
the trunk down to its stage gate with the stage before, so moving a stage
ahead costs the copies into it only the skew between the two. The
latencies are set on the stages' registers before the tree is built, and
the tree builder builds them as skew (``WINDOW_CLOCK_ADVANCE``).

S0 is a port register for the header inputs, and sign-off holds port
registers within 500 ps of the mean at every corner (3% of the period, or
500 ps, with macros), which the advance keeps.

Spare cells
~~~~~~~~~~~

The layout contains spare cells for later metal-only ECOs. They are added
after global placement by ``flow/spare_cells.tcl``, ahead of the scan chains,
in groups of two kinds:

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Group
     - Cells
     - Cells with ties
     - Area (um2)
   * - Full
     - two ``sg13g2_sdfrbpq_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
       ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, two ``sg13g2_inv_2``,
       ``sg13g2_buf_2``, ``sg13g2_buf_4``, three ``sg13g2_tielo``, one
       ``sg13g2_tiehi``
     - 17
     - 272.2
   * - Small
     - ``sg13g2_sdfrbpq_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``, one
       ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - 5
     - 96.2

Every data input of a spare cell is on a tie-lo net of its own group, with
at most eight loads on each tie cell (the Liberty fanout limit). The flip-flop
resets are on the group's tie-hi. Logic outputs are left open. Instances are
named ``spare_groupN_ROLE`` and ``spare_stripN_ROLE`` (for example
``spare_group12_mux2``), and their tie nets ``spare_groupN_tie_lowK`` and
``spare_groupN_tie_high``, named apart from the tie cells, since sign-off read a net that shares its name with an instance as unextracted. The logic and tie cells and the tie nets are
dont-touch, so that repair neither removes nor buffers them. The flip-flops
are not, because the tree builder cannot connect a dont-touch sink.

Spare cells are added after synthesis, so the synthesized cell count does
not include them.

Placement
^^^^^^^^^

The free core is the core less the SRAMs, the hard placement blockages
(the keep-outs round the SRAMs and the middles of the channels) and the pin
strips. The pin strip of an SRAM is the first 12 um (``CHANNEL_STRIP``) of
the free band in front of its pins, whose side is found from the pin shapes.
Every SRAM has one. Twelve of them are channel strips, where the band ends
at the channel blockage and faces the other SRAM of a pair. The strip of
``u_src_way3`` faces the verdict region instead, but is as full of capture
flip-flops. It runs along the top edge of grid tiles of about 206 by 221 um
whose groups stand near their middles, so with no small groups of its own
its cells stood up to 145.7 um from a spare cell in run 13j.

Full groups stand on a grid of about 200 um. Its columns are fitted
separately to the region west of the SRAM columns and to the width of the
SRAM columns, so that no grid column straddles their west edge. In each
column the rows are fitted to each stretch of free core, which gives two
rows between the two SRAM columns. Each tile of the grid that has free core
gets one group at its free point nearest the tile's middle. A group whose
tile is less than half free is dropped again when every free point within
135 um of it is as close to another full group, which removes the groups
that the channel mouths would otherwise get. Small groups do not count
there, because they hold none of the other cells of a full group. A full
group is placed in two rows, the flip-flops in one, and detailed placement
legalizes it.

The strips are already full of capture flip-flops. A small group placed
among them was pushed out of its strip by legalization, so each small group
stands fixed, in one row, in the row that straddles the strip's inner edge.
In a channel that row is freed by a pocket as wide as the group (25.4 um),
cut into the channel blockage. In front of ``u_src_way3`` it is open core.
Each strip gets ``ceil(length / 200 um)`` small groups at equal spacing, so
neighbouring groups are never more than 200 um apart and no cell of a strip
is more than about 100 um along it from a group. That is four on every
strip of this floorplan, 52 in all.

Clocking and scan
^^^^^^^^^^^^^^^^^

Each spare flip-flop has CLK on ``clk`` (the port's net, before the clock
tree), the scan enable on ``scan_en``, D on a tie-lo and RESET_B on a
tie-hi. The tree builder then puts it on an ungated leaf of ``clk`` near it.
The chains take in the spare flip-flops by location like every other
``clk`` flip-flop, so they are timed and shifted like any other, and there
are still 17 chains with no chain mixing clocks. Their D is constant, so the
chain stitcher treats them like the first stages of synchronizers, and no
chain ends on one.

The spare cell check (``make spare-cells``, on the final layout, or
``SPARE_DEF=FILE``) fails when:

* there are fewer than 70 complete full groups, or a group lacks a cell;
* an SRAM has no pin strip, or a stretch of at most 250 um of a pin strip
  has no small group. The check finds every SRAM's strip itself, as the
  first 12 um of free core in front of the pins, on the side that the pin
  shapes give, so the strip of ``u_src_way3`` is held to the rule like the
  channel strips;
* a standard cell is more than 140 um from the nearest spare cell (cell
  middle to cell middle);
* a spare cell's data input is not on a tie cell, a flip-flop's RESET_B is
  not on a tie-hi, its CLK does not come from ``clk`` or ``pclk`` or comes
  through a clock gate, its scan enable is not ``scan_en``, or its SCD and Q
  are not on a chain;
* a spare logic output is connected;
* a tie cell of a spare cell is not named ``spare_*``, or a spare cell is a
  banned cell.

The scan check fails when any scan flip-flop is on no chain, and names the
first flip-flop of each run of them.

Figures
^^^^^^^

From the placement and clock tree runs of the spare cell flow, on the
release 1.1 netlist with the frozen design's flow on the installed kit
(17,040 flip-flops before the spares):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Free core, strips excluded
     - 2.86 mm2
   * - Full groups
     - 71
   * - Small groups
     - 48, four in each of 12 channel strips
   * - Spare cells
     - 1,447, of which 190 flip-flops
   * - Spare cell area
     - 23,939 um2, 1.46% of the 1.64 mm2 of standard cells at global
       placement (before repair and the clock tree)
   * - Farthest cell from a spare cell, placed layout
     - 133.1 um (limit 140 um)
   * - Chains
     - 17: 1,063 to 1,079 flip-flops on each ``clk`` chain, 91 on ``pclk``
   * - ``clk`` leaves that clock spare flip-flops
     - 96, none gated, 47 of them with spare flip-flops alone
   * - Spare flip-flops more than 100 um from their leaf buffer
     - 90, the farthest 314 um

Near many grid points, mostly in the west region, no register is on an
ungated branch, and the tree builder gives the spare flip-flops of two
neighbouring groups a leaf of their own. The
clock pins of the 190 spare flip-flops take about 0.65 mW at 155 MHz
(0.022 pJ per pin and cycle, an estimate), and the 47 leaves that serve
only spare flip-flops add their buffers and wire, which no run has measured.

Metal-only ECO
^^^^^^^^^^^^^^

A metal-only ECO changes only the metal and via layers, so it uses the spare
cells where they stand and leaves every other cell in place.

To use a spare flip-flop as a new register:

1. D is cut from its tie-lo net and wired to the new logic's output.
2. Q keeps its chain connection, and the new loads are wired to it as
   further loads. The chain and its length are unchanged.
3. Where the new register needs the domain's reset, RESET_B is cut from the
   tie-hi and wired to the nearest leaf of that reset's buffer tree.
   Otherwise the reset stays inactive.
4. The flip-flop stays on its ungated ``clk`` leaf unless the function
   needs a gated clock (for example a register of a window stage, which is
   clocked only when that stage loads). CLK is then cut from its leaf net and
   wired by metal to a leaf net of that stage's gated branch of ``clk``. The
   leaf chosen must have room under the fanout limit of 8, and the wire from
   it is part of that leaf's load.

Moving CLK to a gated leaf has these consequences:

* Timing. The flip-flop takes the gated leaf's arrival. Setup and hold of
  every path to and from it, including the new logic, are checked again
  with that arrival. The ungated leaf loses one load and the gated leaf
  gains one, which shifts the arrival of both leaves slightly.
* Scan. Every clock gate's test enable is ``scan_en``, so the gated leaf
  runs in shift mode and the flip-flop still shifts. It is still a ``clk``
  flip-flop, so it may stay on its chain. Its SCD path from the previous
  flip-flop and its Q path to the next one now cross between an ungated and
  a gated leaf, and their hold at the fast corner is checked with the skew
  between the two. Where that hold fails, the chain is re-stitched by
  metal. The previous flip-flop's Q is joined to the next one's SCD, and
  the spare flip-flop goes in behind a flip-flop of its new leaf. The chain
  length is unchanged and the scan check must still find every flip-flop on
  a chain.
* A spare flip-flop is never moved to a ``pclk`` leaf, because its chain is
  a ``clk`` chain and chains never mix clocks.

Spare logic cells are used in the same way: inputs are cut from their tie
nets and wired, and outputs are wired to their loads.

A cell is in use when one of the inputs that it ties while unused (every
input of a logic cell, D and RESET_B of a flip-flop) is on a net that no tie
cell drives. Every cell in use is named in the used-spares list, a
tab-separated file with ``#`` comment lines, one header line and one line a
cell:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``instance``
     - the spare cell, which keeps its name
   * - ``group``
     - its group, for example ``spare_group12`` or ``spare_strip34``
   * - ``x_um``, ``y_um``
     - the cell's origin
   * - ``cell``
     - its master
   * - ``function``
     - free text; that of a hold buffer begins with ``hold buffer``
   * - ``nets``
     - the nets of its wired pins, as ``PIN=NET`` joined by commas

The spare cell check reads the list (``make spare-cells
SPARE_USED=FILE``; no list reads as an empty one). It fails when a cell in
use is not listed, when a listed cell is not in use, when the list's group,
place, master or nets differ from the layout, and on a line that does not
parse. A cell in use keeps the clock, scan enable and chain rules and may be
clocked from a gated leaf. The tie and open-output rules apply to the cells
that are not in use. The coverage rule of 140 um counts every spare cell.
The check then reports what is left for later changes: the groups with no
cell in use, the unused cells of each kind, and the farthest standard cell
from an unused cell of each kind and from a whole unused full group.

The hold share check counts the listed cells whose function begins with
``hold buffer`` as hold buffers (``make hold-share SPARE_USED=FILE``),
because they keep their ``spare_*`` names.

On release 2.0's final layout with an empty list (the release run of commit
676b614, which equals run 14e's database) every group is whole:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unused
     - Cells
     - Farthest standard cell (um)
   * - Flip-flops
     - 198
     - 143.4
   * - NAND2
     - 125
     - 146.6
   * - Buffers
     - 198
     - 150.7
   * - NOR2, AND2, OR2, XOR2, MUX2, AOI21
     - 73 each
     - 805.7 to 824.0
   * - Inverters
     - 146
     - 801.2
   * - Full groups
     - 73
     - 800.9
   * - Any spare cell
     - 1,105
     - 132.6

The cells farthest from a full group are at the east ends of the SRAM pin
strips, where only small groups (a flip-flop, a buffer and a NAND2) stand.
New logic there takes its other gates from full groups up to about 820 um
away.

Release 2.1: monitor mode by a metal-only ECO
---------------------------------------------

Release 2.1 builds from its commit, cf346be (``make release-2.1``), and the
ECO scripts and patches named in this section are in that commit.

Release 2.1 adds a log-only mode, in which the switch forwards what the
guard would drop and logs it from the reason code and the counters, so that
a policy can be tried before it is enforced. It is made as a metal-only ECO
on the signed-off release 2.0 database from that database's spare cells, so
only the metal and via masks change. The head's rtl/, model/, tb/ and
design.json stay release 2.0, and ``make hold`` rebuilds the release 2.0
database unchanged. The RTL, model, testbench, design.json and interface
changes stand as patches in eco/monitor/, which ``make monitor-src`` applies
to a copy under build/monitor/src.

Function
~~~~~~~~

CTRL bit 1, ``monitor``, is read-write and reset to 0 by the core reset like
CTRL bit 0. While it is 1, a verdict that would leave as drop leaves as pass
with the drop's reason code. Verdict code 1 (drop) is the only one with bit 0
set, so the change is one gate on bit 0 of the verdict's output register:
``out_verdict[0]`` takes ``s15_verdict[0] & ~monitor``. Holds, tags, resume
offsets and every other output are unchanged, and the counters, fragment
records, pending entries and lookups behave as with ``monitor`` at 0,
because nothing upstream of the output register reads it. The ID register's
revision field becomes 2. Latency stays 16 cycles and throughput one window
a cycle. The interface gives the outcome of a CTRL write for each bit, the
software rule of one bit per write, and what each reset does to a monitored
trial (Interface, release 2.1 version, sections Monitor mode, Changing CTRL
and Resets).

Spare cells used
~~~~~~~~~~~~~~~~

Eleven cells of five groups are used. ``eco/monitor/edits.tcl`` names each
cell, its function and its nets. The ECO writes the used-spares list from
it, and ``eco/monitor/used_spares.txt`` is that list, committed and compared
with every build.

=================== ================ ==================== ==============================================
Cell                Position (um)    Kind                 Function
=================== ================ ==================== ==============================================
spare_group58_flop0 895.2, 2101.7    sg13g2_sdfrbpq_2     monitor register
spare_group58_mux2  911.5, 2109.2    sg13g2_mux2_1        write select, on enable's write strobe
spare_group58_nand2 895.2, 2105.5    sg13g2_nand2_1       CTRL read of monitor, on enable's word 1 decode
spare_group58_and2  899.0, 2105.5    sg13g2_and2_1        joins it to the read data terms of bit 1
spare_group58_inv0  920.6, 2105.5    sg13g2_inv_2         word 0 decode, inverted
spare_group68_and2  1028.6, 2071.4   sg13g2_and2_1        clears the ID's bit 4
spare_group46_and2  699.4, 2105.5    sg13g2_and2_1        sets the ID's bit 5
spare_group58_buf1  920.2, 2109.2    sg13g2_buf_4         repeater of monitor at the register
spare_group66_buf1  1042.1, 1421.3   sg13g2_buf_4         repeater of monitor, halfway
spare_group70_inv0  1336.3, 842.9    sg13g2_inv_2         monitor, inverted beside the verdict register
spare_group70_and2  1320.5, 842.9    sg13g2_and2_1        verdict gate on bit 0
=================== ================ ==================== ==============================================

Group 58 stands beside CTRL.enable, so the monitor register is its spare
flip-flop. It stays on its ungated ``clk`` leaf (``clknet_leaf_180_clk``,
the leaf of CTRL.enable) and on its scan chain, and RESET_B moves from its
tie-hi to the core reset leaf ``clknet_leaf_206__004860_``, 19 um away,
which had 7 loads and now has 8, the fanout limit. The leaf of CTRL.enable
was full. Every other tapped net stays under the limit: the write strobe
``_033891_`` goes from 2 to 3 loads, ``req_wdata[1]`` from 4 to 5, the word
1 decode from 2 to 3 and the word 0 decode from 4 to 5. The four read and
verdict gates each take the pin that they feed from its old net, which keeps
its load count. No spare cell serves as a hold buffer.

The read data is a sum of products per bit, and each product is the
register's bit and its word's decode. The monitor term joins bit 1's
products at the same level as AGE's bit 1, behind the register page's read
qualification, exactly as CTRL.enable's term does on bit 0. The ID's bit 4
was the word 0 decode ORed into the AGE term, and the ECO ANDs that sum with
the inverted decode, which leaves AGE's term alone. Bit 5 gains the word 0
decode as one more product.

New paths
~~~~~~~~~

Every new path is a single-cycle path of ``clk`` and has no exception.
Setup and hold slack (ns) come from ``make monitor-paths`` on the sign-off
extraction of the ECO database, the worst over the path group:

=========================================== ======== ========== ===========
Paths                                       Mode     Setup slow Hold fast
=========================================== ======== ========== ===========
write: ``req_wdata[1]``, strobe, monitor     func     3.099      0.287
to the monitor register
verdict: ``s15_verdict[0]`` and monitor to  func     3.945      0.263
``out_verdict[0]``
read bit 1: monitor to ``core_rdata[1]``    func     1.657      0.800
read ID: word 0 decode to ``core_rdata[4]``  func     1.462      0.931
and ``[5]``
reset: core reset to the monitor register   func     3.869      0.843
=========================================== ======== ========== ===========

The verdict gate's input travels about 1.7 mm from group 58 to group 70
through two drive-4 buffers of the spare groups. In shift mode the same
paths have at least 35 ns of setup slack and the same hold slack, and the
reset path is not timed, since ``test_mode`` takes the resets from the port.

ECO procedure
~~~~~~~~~~~~~

1. The start is the release 2.0 database that ``make hold`` builds. Its DEF
   digest and the digest of each GDS layer were recorded once from a clean
   build of commit 676b614 (``eco/monitor/release20_def.md5``,
   ``eco/monitor/release20_layers.txt``, written by
   ``scripts/gds_layers.py``). ``scripts/eco_start.sh`` compares the start
   with them, and the ECO does not run unless both are equal, so new metal
   is never fitted to a rebuild whose base layers differ. While the head's
   flow is release 2.0's, ``make hold`` builds the start. Once a change of
   the head's flow moves the release 2.0 database, the start check fails,
   and the start is then to be built from commit 676b614, as releases 1.0
   and 1.1 are built from theirs.
2. ``flow/monitor_eco.tcl`` opens that database, applies
   ``eco/monitor/edits.tcl`` (cut the spare cells' inputs from their tie
   nets, wire them, move the four pins that the new gates feed), and fails
   if a used cell keeps a tied input or if a tapped net reaches the fanout
   limit.
3. The changed nets lose their wires and are routed again by an incremental
   global route and the detailed router, with the Metal1 keep-out ring
   round each SRAM. Antenna faults stop the ECO, since a diode would be a
   new cell.
4. The script compares every cell's master, place and orientation with the
   start and stops on any difference, then writes the used-spares list.
5. The GDS is written as for release 2.0, and ``make monitor-layers``
   compares its layers with the record: a base layer that differs fails.

Masks that change: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4
and Metal5. The ECO changes 29 nets, 19 of which had wires.

Verification of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference netlist of release 2.1 is the release 2.0 synthesis with the
ECO's cells joined by the same edits (``eco/monitor/splice.tcl``, the spare
flip-flop as its non-scan twin), and equivalence checking proves it equal to
the patched RTL. The ECO netlist is proved equal to the patched RTL by
equivalence checking and to the reference netlist by the sign-off command's
own check. A fresh synthesis of the patched RTL maps the pending entries'
count apart from release 2.0's, and sign-off's check left five of its
registers undecided against it, as in release 1.1.

The patched testbench keeps release 1.1's twelve runs and appends the
release 2.1 tests to them, since the sign-off command takes at most twelve
runs. Each release 1.1 test runs first in its run, from the same reset and
seed, and ``make monitor-bench-runs`` checks that every release 1.1 run
still leads one. The release 1.1 tests change only where release 2.1
changes the register map: the expected ID, and a write of all ones to CTRL,
which would now set ``monitor``, is made with bit 1 clear.

============================ ==================================================================
Test                         What it checks
============================ ==================================================================
``monitor_verdicts``         every drop reason leaves as pass with its code under monitor;
                             holds keep their tags and resume offsets; continuations
``monitor_records``          counters and fragment records as with monitor at 0; a non-first
                             fragment of a first fragment recorded under monitor is dropped
                             once monitor is 0
``monitor_ctrl``             ID with revision 2, CTRL read-back, the six one-bit CTRL writes
                             under one window a cycle, each verdict against the interface's
                             ranges
``monitor_core_reset``       ``rst_n`` alone with CTRL = 3 in mid-traffic, an access in the
                             first cycle after it, DISABLED drops until CTRL is written
``monitor_apb_reset``        ``presetn`` alone in a monitored flood, an access right after it;
                             CTRL keeps its value
``monitor_workload``         the workload with CTRL = 3: 155.04 Mpps, latency 16 for every
                             verdict, no drop shown
``monitor_random``           random traffic and configuration with random one-bit monitor
                             flips
============================ ==================================================================

In ``monitor_ctrl`` the monitor setting changed between 9.66 and 7.41
``clk`` periods before the edge that drives ``apb_ready`` high, and the
enable setting between 0.25 periods before and 0.98 after it, within the
stated ranges. The sign-off command's mutants on the patched RTL caught 30
of 30 and 19 of 20 in control logic. None fell in the new logic, so six
hand-made faults of it (gate removed, reset lost, read-back without bit 1,
revision 1, monitor three cycles late, gate also clearing holds) were run
once in scratch copies and each failed a test; they are not committed. The
surviving control mutant (bit 1 of the age of pending entry 55 stuck at 1
when the entry is freed) is in release 2.0's logic and is judged equivalent
(the age of a freed entry is never read before allocation resets it), not
proved.

The lockstep simulation against release 1.1's RTL does not apply to
release 2.1, whose ID and verdicts under monitor differ by design.

Release 3.0: 175 MHz speed grade
--------------------------------

Release 3.0 runs the release 2.1 function with three repairs (Interface,
sections RA options and holds, Fragments and Resets) at 5.714 ns (175 MHz),
with the latency of 16 cycles and one window a cycle. Its workload power may
not exceed what release 2.1's layout draws at 5.714 ns, so the RTL carries
the power levers below.

Timing at 5.714 ns
~~~~~~~~~~~~~~~~~~

Before any change, release 2.1's final layout was timed at 5.714 ns with the
flow's timer and extraction at the slow corner (``make endpoint-groups
ENDPOINT_VARIANT=monitor``, which writes every failing setup endpoint and
groups them with ``scripts/endpoint_groups.py``). 167 endpoints failed, worst
-0.407 ns, total -24.28 ns. Kinds with no failing endpoint (compares,
policy, fragments, counters, APB and ports) are left out.

=============== ===== ===== ======== ================================ =====================================
Kind            Stage Count Worst ns Source or path                   Fix
=============== ===== ===== ======== ================================ =====================================
SRAM read       P2    61    -0.407   ``u_pending.u_pend``             SRAM clock branch
SRAM read       S8    25    -0.342   ``u_srctable.u_src_way0``        SRAM clock branch
SRAM read       S13   16    -0.327   ``u_fragtrack.u_frag_way0``      SRAM clock branch
SRAM read       S8    27    -0.320   ``u_pfxtable.u_pfx_bank4``       SRAM clock branch
SRAM read       S13   18    -0.183   ``u_fragtrack.u_frag_way1``      SRAM clock branch
SRAM read       S17   7     -0.178   ``u_counters.u_cnt``             SRAM clock branch
slot extraction S9    1     -0.043   ``s8_slot_pos`` to slot 7's      placement and sizing of the new
                                     ``s9_malformed``                 layout
SRAM read       S8    4     -0.042   ``u_pfxtable.u_pfx_bank1``       SRAM clock branch
walks           S8    2     -0.022   ``s7_start`` to ``s8_overrun``   placement and sizing
SRAM read       S8    5     -0.012   ``u_pfxtable.u_pfx_bank0``       SRAM clock branch
walks           S4    1     -0.003   ``s3_non_first`` to              placement and sizing
                                     ``s4_position``
=============== ===== ===== ======== ================================ =====================================

Every SRAM read path failed by the advance that its clock pin lacked, so
the fix at the cause is the SRAM clock branch below. The four logic paths
missed by at most 0.043 ns, which a fresh placement and the flow's sizing
make up. No work moved between stages, no compare tree was split and no
register moved, since no path needed it, and no stage gained a timing
exception. Latency stays 16 cycles.

SRAM clock advance at 5.714 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM read is captured by a register one period after the macro's
clock edge, so at the slow corner the SRAM clock pin must arrive ahead of
its capture register by

.. math::

   A = 1.05\,t_{CD} + t_{wire} + t_{select} + t_{setup} + 0.19 - 5.714 + t_{derate}

where clock to DOUT (:math:`t_{CD}`) is read from the macro's slow Liberty
(1.08 V, 125 C) at the clock slew of its clock pin and the whole capacitance
of its DOUT net, and carries the 5% late derate. The capture register's
setup is read from the cell Liberty at its own clock and D slews, for the
edge that arrives. The wire includes the repair buffers on it, and the
select is the logic in front of the pending buffer's register, both with
their derate as timed. The clock path derate is 5% of the latency beyond
the common point on each side, late on the SRAM's and early on the
register's. The SRAM clock pins are on a branch of their own from the root
of the tree (the output of ``clkbuf_0_clk``, 0.169 ns), so with a capture
latency :math:`L` the derate is 0.05 (L - 0.169) + 0.05 (L - 0.169 - A),
and A is solved from both.

The slews, loads, wires, selects and capture latencies are those of
release 2.1's final layout with its own extraction and the 5.714 ns
constraints. ``flow/sram_read.tcl`` (``make sram-read``) writes them for
each of the 727 DOUT pins that feed a register, and
``scripts/sram_advance.py`` (``make sram-advance``) computes each pin's
figure and keeps the worst pin of each macro type in ``flow/sram_advance.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 8 8 8 8 8 12

   * - Type (worst pin)
     - Clock slew (ns)
     - DOUT load (fF)
     - Clock to DOUT, derated (ns)
     - Setup (ns)
     - Uncertainty (ns)
     - Clock derate (ns)
     - Wire (ns)
     - Select (ns)
     - Advance needed (ns)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, nine table macros (``u_src_way0`` ``A_DOUT[18]``)
     - 0.048
     - 5.1
     - 5.445
     - 0.354
     - 0.190
     - 0.163
     - 0.527
     - 0
     - 0.965
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, fragment ways and counters (``u_frag_way0`` ``A_DOUT[22]``)
     - 0.061
     - 18.6
     - 5.593
     - 0.381
     - 0.190
     - 0.148
     - 0.264
     - 0
     - 0.863
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``, pending buffer (``u_pend`` ``A_DOUT[6]``)
     - 0.067
     - 31.2
     - 5.516
     - 0.411
     - 0.190
     - 0.149
     - 0.013
     - 0.413
     - 0.978

The pending buffer's register ``p2_entry`` takes either a held slot entry
(on a bypass) or the macro's read data, so the routed netlist has two gates
between ``A_DOUT`` and the register. At ``A_DOUT[6]`` they are an
``sg13g2_inv_4`` and an ``sg13g2_o21ai_1``, whose 0.32 ns edge at D also
raises the register's setup to 0.41 ns. Other bits have an
``sg13g2_nand2b_2`` and an ``sg13g2_nand2_1``.

The table and two-port figures are set by long DOUT wires. In release
2.1's layout 94 DOUT wires of the table and two-port macros take more than
0.1 ns, and the worst takes 0.527 ns (``u_src_way0``). Over the pins whose
wire takes at most 0.1 ns the figures are 0.537 ns for the tables and
0.612 ns for the two-port macros, while the pending buffer stays at
0.978 ns because of its select. A layout whose capture registers stand in
front of their pins therefore needs much less advance on the table and
two-port branches than the table above gives.

The same figures give release 2.1's slack at 5.714 ns on its read paths
within 2 ps, with that layout's own advance over each capture register and
its own common clock points. The worst path of each macro of the six that
fail:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro (pin)
     - Advance over the capture register (ns)
     - Slack, timer (ns)
     - Slack from the figures (ns)
   * - ``u_pend`` (``A_DOUT[6]``)
     - 0.557
     - -0.407
     - -0.408
   * - ``u_src_way0`` (``A_DOUT[18]``)
     - 0.607
     - -0.342
     - -0.342
   * - ``u_frag_way0`` (``A_DOUT[22]``)
     - 0.519
     - -0.327
     - -0.327
   * - ``u_pfx_bank4`` (``A_DOUT[7]``)
     - 0.504
     - -0.320
     - -0.320
   * - ``u_frag_way1`` (``A_DOUT[3]``)
     - 0.531
     - -0.183
     - -0.183
   * - ``u_cnt`` (``A_DOUT[4]``)
     - 0.593
     - -0.178
     - -0.178

The clock figures check (``make clocks``, ``make clocks-signoff``) compares
each SRAM read clock pin's advance over the earliest of its capture
registers at the slow corner with its type's figure, reports PASS or FAIL
for each pin, and exits with an error on any shortfall. On release 2.1's
final layout (``make clocks-advance-bad-caught``) every one of the 13 read
clock pins fails, at 0.482 to 0.575 ns against 0.863 to 0.978 ns.

The figures above rest on release 2.1's wires, slews and capture
latencies, and ``make sram-read SRAM_READ_LAYOUT=DIR`` followed by ``make
sram-advance`` gives them for another routed layout. ``flow/sram_advance.txt``
now holds those of release 3.0's final layout, whose SRAM clock branch
starts at the ``clk`` port, the common point of both sides: 0.902 ns for the
table macros, 0.992 ns for the pending buffer and 1.027 ns for the two-port
macros, against which the clock check holds each pin. Every SRAM read clock
pin of that layout stands 1.08 to 1.28 ns ahead of its earliest capture
register, and the worst read path has 0.246 ns of slack with the flow's
extraction. Clock to DOUT is read at the whole
DOUT net capacitance, where the timer drives an effective capacitance, so
it comes out up to 6 ps above the timer's.

SRAM clock branch
~~~~~~~~~~~~~~~~~

The SRAM clock pins hang on the seven channel buffers at the mouths of
their pin channels (one buffer a channel, ``flow/channel_buffers.tcl``).
Before the register tree is built the channel buffers are taken off the
clock, so the tree builder neither balances nor delays them, and after it
``flow/sram_clock_branch.tcl`` gives them a branch of their own from the
clock port:

* a root buffer (``sg13g2_buf_16``) 30 um inside the core below the ``clk``
  pin, driven by the port itself;
* a trunk of ``sg13g2_buf_16`` repeaters every 400 um down the column of
  channel mouths, each channel buffer driven from the trunk segment beside
  it;
* delay pads (``sg13g2_buf_2``) in front of each channel buffer, so that
  the channel's SRAM clock pins arrive ``SRAM_CLOCK_ADVANCE`` (1.60 ns)
  ahead of the earliest register that captures their read data, at the
  slow corner with the placement's wire estimates.

The pads are set in up to three rounds, each from the delay that the
round before measured, and each channel is aimed separately, since the
trunk reaches the back end last. Every cell of the branch is kept from
timing repair. The figure of 1.60 ns stands above the advance that each
macro type needs (subsection SRAM clock advance at 5.714 ns), since the
capture registers' arrivals and the wires move between the tree stage and
the final extraction. The routed capture registers of the prefix banks
come 0.39 to 0.46 ns earlier than the tree's estimates, and those of the
other macros 0.15 to 0.25 ns (Run record, RTL repairs and their layout),
so the final layout has 1.29 to 1.61 ns over the earliest capture
register. More advance shortens the SRAM input paths and lengthens the
read data's hold, which only gains.

Floorplan and global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, pins and pin order are release 2.1's, and the SRAMs keep their
two columns against the east edge. Three changes serve the global route,
whose first pass ran 1,021 tracks over the adjusted capacity on release
3.0's first layout (Run record, Release 3.0 layout):

* Rows end at the mouth of each channel's blocked middle, where no cell
  stands, so the grid's Metal1 rails and their via stacks to the TopMetal1
  straps stay out of the channels' only way out on the horizontal layers.
* The back end's channels are 140 um (pending buffer and counters) and 100
  um (fragment ways), in place of 120 and 120 um. The first carries the
  held entry into the pending buffer's select and the pending entry out,
  besides both macros' pins. The column keeps its height of 725 um, so the
  verdict pins keep their side of it.
* The die's 10 um margin beside the east edge carries no signal wire below
  and above the east pins (10 um clear of them), on Metal2 to Metal5, so
  routes from the back-end channels' far ends leave by the channels' mouths.

The first pass then ends 150 to 280 tracks over the adjusted capacity on
edges that all have free tracks, and the detailed router ends with no
violation. The flow check fails on any first-pass overflow, and
``tb/pending`` lists it with its figure.

Strip spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~

Each small spare group's flip-flop is clocked through a buffer of its own
(``strip_clock_N``, ``sg13g2_buf_4``) beside it in the group's pocket. The
buffer takes the tree's sink, so the leaf wire from the channel's mouth
ends on one buffer input and the flip-flop gets a short wire and a sharp
edge. After the tree, a buffer whose flip-flop is clocked more than 0.15 ns
after the mean register arrival moves up to the net that drives its leaf,
one level a round for up to three rounds, while that net has room for one
more sink and its driver is a buffer. The spare cell check follows the
flip-flop's clock through the buffer to the ``clk`` port and fails it on a
gated branch, as before. Each small group also holds an AND2, a MUX2 and an
inverter, and the spare cell check fails any standard cell farther than
300 um from an unused spare of each of those kinds.

Ports
~~~~~

The budgets stay in nanoseconds: window inputs 2.6 ns, verdict outputs
2.9 ns, APB 9 ns, so the block's share of each path shrinks by 0.736 ns.
No verdict register is moved toward its pin: every output meets setup at
the slow corner where synthesis and placement put it. The output minimum
delay of 0 counts from the mean clock arrival, and a register at its pin
would keep almost no hold at the fast corner, so the verdict distance check
(``make port-distance``) fails a register on negative setup slack at the
slow corner or negative hold slack at the fast corner, and reports both
with its distance, rather than holding it to a distance.

Power
~~~~~

The goal is release 2.1's final layout measured by sign-off's power at
5.714 ns, with the testbench's workload run at 5.714 ns and the typical
corner: 84.53 mW (Run record, Release 2.1 power at 5.714 ns), under the
specification's ceiling of 90.0 mW. The faster layout alone, without the
levers, drew 86.84 mW (run 21a), 2.31 mW over it.

IR drop
~~~~~~~

The block's static drop is held within 1% per rail (12 mV at 1.20 V) from
its TopMetal1 feed points, the block's share of the 2% at the cells, since
the chip's TopMetal2 grid adds its own drop up to the feed points. The grid
is release 2.1's.

Power levers
~~~~~~~~~~~~

Each lever removes clock edges or macro reads whose result no later stage
uses, and keeps its number from release 1.1's breakdown. In functional mode
every output is the same in every cycle as with release 2.1's RTL carrying
the same repairs. The savings are estimates for the workload run at 5.714
ns, which lasts 11,946 cycles (68.26 us) with a window in 3,462 of them
(29.0%). They take the per-flip-flop figures of release 1.1's power
breakdown (run record Release 1.1 power breakdown), whose run lasted 10,998
cycles at 6.45 ns (70.94 us) with 3,458 windows. A flip-flop clocked in
every cycle scales with the clock rate, by 1.129, and one clocked once a
window with the windows per second, by 1.040, since the window share falls
from 31.5% to 29.0%.

===== ============================================ ========== ==============================================
Lever Change                                       Saving, mW Basis
===== ============================================ ========== ==============================================
5     ``s12_hold_entry`` and ``s13_hold_entry``    1.1        128 x 7.37 uW x 1.129
      (128 flip-flops) left out
7     table macros read only where the lookup's    1.8        2,462 of 12,051 table reads left out, at
      result is used                                          49.32 pJ each, over 68.26 us
3     the S3 to S5 window copies replaced by a     7.6        (11.68 + 2.64) mW x (1 - 1,058 / 3,048), less
      three-entry store read in place                         2.0 mW for the read selects and the idle
                                                              entries' D pins, x 1.040, less three gates
                                                              and the 3 flip-flops of ``store_next``
total                                              10.5
===== ============================================ ========== ==============================================

Lever 7's read counts come from a simulation of the testbench's workload
run with a counter on every macro enable, and its energy from the macro's
typical Liberty (clock edge with ``A_MEN`` and ``A_REN`` 49.63 pJ, with
``A_REN`` alone 0.31 pJ). The same figure gives 0.94 mW of the 1.14 mW that
each table macro took in release 1.1's breakdown. Lever 3's 2.0 mW is
release 1.1's figure for a four-entry store, kept for three entries. None
of the levers has been measured on a layout.

Hold entries
^^^^^^^^^^^^

The pending buffer allocates in S12 and queues ``s11_hold_entry`` as it
stands, so the hold entry is not carried through S12 and S13. The 128
flip-flops that carried it are gone, with their two clock gates.

Table reads
^^^^^^^^^^^

A lookup read all nine table macros. It now reads these:

================================================== =========== ============= ===================
Window of the lookup                               Source ways Prefix bank 0 Prefix banks 1 to 4
================================================== =========== ============= ===================
RA, first window, hop limit 255, link-local source yes         yes           yes
RA, chain continuation, same checks passed         no          yes           yes
RA that fails the hop limit or link-local check    no          no            no
option continuation                                no          yes           yes
DHCPv6 or DHCPv4 server message, first window      yes         no            yes
DHCPv6 server message, chain continuation          no          no            no
first window of a chain that runs past the window  yes         no            yes
================================================== =========== ============= ===================

S10 needs a source hit only for a first window that is not a chain
continuation, and a chain hold stores the hits of its first window in its
pending entry, so a continuation of either kind takes its hits from the
entry. Bank 0 holds prefix bits alone (bits 63:0 of entry 0), which only
the option slots of an RA window read. Banks 1 to 4 also hold the valid and
kind bits of every entry (row bits 72 to 74 of each), which the source
compare reads, and bank 1 the RA flag policy (row bits 78:75). An RA that
fails the hop limit or the link-local check is dropped at S7, before any
table result is read. The read enables come from the same S5 fields as the
lookup request (``c6_lookup``) and are registered with it, so the lookup,
the arbitration with APB, table writes, clears and APB reads are unchanged.

A macro that is not read keeps its last read data on its outputs, so
``s8_src_data`` and bits 63:0 of ``s8_pfx_row`` can hold an earlier
lookup's data, and ``s9_src_hit`` and the slots' prefix results can follow
from it. Each of them is used only for a window whose lookup read the
macros in question, as the table above shows. No output depends on the
older data.

The fragment ways could also skip a way whose valid bit is clear, and the
pending buffer a continuation whose tag fails or whose entry is still
queued. Either enable would pass a 256-to-1 or 64-to-1 select in front of
the macro pin, which takes about 3 ns of the 4 ns of slack that the
synthesis estimate gives there, before the SRAM clock advance, and both
cases are rare in the workload. They are not built.

Window store
^^^^^^^^^^^^

The S3, S4 and S5 window copies are replaced by a store of three entries in
``rag_walker``. A window entering S3 is written once, into the entry that
``store_next`` marks, and the S4 and S5 readers (the upper-layer compares
and everything that ``rag_classify`` reads or copies into S6) read it there.

====================== ========== ================================ ========================================
Register               Bits       Clock                            Loaded with
====================== ========== ================================ ========================================
``g_store[*].window``  3 x 1,024  a gate for each entry            the S2 window, when the entry is next
``store_next``         3          ``clk``, reset to entry 0        the next entry, at each valid S2 window
``s3_entry``           3          S3 gate                          ``store_next``
``s4_select``          12         S4 gate                          four copies of ``s3_entry``
``s5_select``          12         S5 gate                          ``s4_select``
``s5_length_position`` 4          S5 gate                          the same value as ``s5_last_position``
``s5_length_select``   3          S5 gate                          the same value as ``s5_select[2:0]``
====================== ========== ================================ ========================================

A window written at edge e is read by S4 in the next cycle and by S5 in the
one after, and S6 takes its copy at edge e+3. Valid windows take the entries
in turn, at most one a cycle, so the entry of that window is next written by
the third valid window after it, at edge e+3 at the earliest, the edge at
which S6 takes its copy. This is the same register-to-register relation as
the S5 copy had to S6, whose source was reloaded at that edge too. Two
entries would let the second window after it overwrite the entry at e+2,
while it is still in S5. A fourth entry would add 1,024 flip-flops and a
fourth select input for a cycle of margin that no reader needs.

Every entry keeps 1,024 bits. S5 reads 1,000 of them, as the S5 copy held
them, and the S4 readers also read byte 3 of positions 0, 1 and 15. A
window clocks 1,024 entry flip-flops and 34 select flip-flops, where it
clocked 3,048 in the three copies after synthesis. ``store_next`` is on the
ungated clock.

An entry that has not been rewritten holds an older window, and the select
registers of an empty stage hold an older entry number, so the S4 and S5
selects can show a stale window in a cycle in which that stage has no valid
window. Every register fed from them (``s5_ra_type``, ``s5_dhcp6_port`` and
the S6 registers of ``rag_classify``) is loaded only when its stage holds a
valid window, and the lookup request and the table read enables read no
window bits. No output depends on a stale entry.

The S4 and S5 readers see one more level of logic, an AND-OR select (in
synthesis a two-input AND-OR-invert and a NAND) whose one-hot select comes
straight from a register. Each quarter of the window has its own copy of the
select, so a copy drives at most 256 selects. The resume sum is the one S5
path with little slack. Its length byte is selected in each entry by a copy
of the last position, as before, and the entry select follows on eight bits
from its own register. The synthesis estimate (wires by fan-out, no layout)
gives these worst slacks at 5.714 ns:

========================================== ============= ============
Paths                                      Release 2.1   Release 3.0
========================================== ============= ============
S5 to S6, resume sum, from the walk state  -0.12 ns      -0.26 ns
S5 to S6, from the window                  +0.83 ns      +0.85 ns
S5 to S6, from the entry selects           none          +2.02 ns
S4 to S5, from the window and its selects  +3.91 ns      +2.70 ns
========================================== ============= ============

Shift mode
^^^^^^^^^^

The levers change what the RTL computes in shift mode for a window or APB
read in flight, though not what the circuit does. With ``test_mode`` high
every macro enable is low, so each macro keeps its last read, which a left
out read makes older. With ``scan_en`` high every entry gate is open, so all
three entries load the S2 window at each edge, where the copies moved one
stage. In the circuit every flip-flop loads from its chain in shift mode,
so a window in flight across a shift stretch has no defined verdict in
either release. A comparison of the two RTL releases must therefore hold
windows and APB transfers off from before a shift stretch until after it.

Verification of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench and reference model are release 2.1's with the tests of the
three repairs added and the model following the repaired rules. Run at 5.714
ns in the sign-off of the working build of commit 4e75b03 (run 23e), the
twelve runs pass on the RTL and on the final netlist, the workload run gives
175.01 Mpps and a latency of 16 cycles for every verdict, coverage is 100%
of lines and 98.1% of branches, and the mutants are caught 30 of 30 and 19
of 20 (the survivor leaves the age of a freed pending entry, which no output
reads, as in releases 2.0 and 2.1).

Equivalence checking proves the synthesized and final netlists equal to the
RTL, and the sign-off command's own equivalence, gate-level simulation and
structure checks pass. Its comparison of the RTL with the synthesized
netlist in run 23e's sign-off leaves 6 of 54,866 compare points, the pending
entries' in-use count, to 20,000 random cycles rather than a proof, as in
releases 1.1 and 2.1.

The lockstep simulation (``make lockstep``) runs the RTL against release
2.1's (every module of ``rtl/`` at commit f958add, where the release 2.1
patches were folded in), to which the same three repairs are applied for the
comparison (``checks/lockstep_repairs.patch``), output by output at every
edge of both clocks, over 600,000 ``clk`` cycles with resets of each domain
alone in mid-traffic and an access right after each, APB traffic with table
loads, counter reads and one-bit CTRL writes that set and clear ``monitor``
and ``enable``, and shift stretches with the traffic held off around them
(subsection Shift mode). It fails on the RTL with the pending entries'
ageing removed.

Six faults of the monitor logic stand as sign-off faults: the gate removed,
the monitor bit without reset, CTRL read back without bit 1, revision 1,
the gate three cycles late, and the gate also turning holds into passes.
The bench catches five. The sixth passes the bench at 5.714 ns, because its
CTRL writes reach the register 9.42 to 9.97 periods before the ``pclk`` edge
that raises ``apb_ready`` and the setting three cycles later still falls in
the interface's range. The lockstep catches it, and ``tb/pending`` lists the
bench's miss.

