Integration notes
=================

``rag_guard`` is hardened as one flat block on IHP SG13G2, with 13 SRAM
macros, one supply and two asynchronous clocks. Its die is a rectangle of
1,851.84 x 2,407.86 um (4.459 mm2) with its origin (0, 0) at the lower left
corner, and its core is 1,831.68 x 2,385.18 um (the Specification, section
Operation). The kit-update ECO keeps the outline, the pins and their order,
and the SRAM placement, and so does the release 1.1 ECO, which is built on
the kit-update ECO database. Release 2.0 is a new layout that keeps the
outline and the pins. All four databases share one outline and one pin map.

Release 1.1 changes nothing at the ports: the same pins, directions, budgets
and timing of the verdict. Its changes are in the register map and the
verdicts (Interface, sections RA flag policy, Tables, Registers and Reason
codes): bits 78:75 of entry 0 of each prefix row hold the profile's RA flag
policy, reason code 14 (RAFLAGS) is a drop counted in class 0, and the ID
register reads ``0x5241_4718``, with revision 1 in bits 7:4. Software that
writes entry 0's word must read, modify and write it, since the word also
holds the policy.

Release 2.0 is a drop-in for release 1.1's slot. Nothing changes at the
ports, pins, pin shapes, pin order, outline or TopMetal2 feed points, and
the function, register map and ID (revision 1) are release 1.1's. Its
pins are placed from a list taken from release 1.1's final database, and
the sign-off's frozen check compares them with that database. Inside, it
is a new layout on the updated kit. The SRAMs keep their two groups, with
channels of 80 um in the table column and 120 um in the back end, so the
back-end column is 725 um tall and its keep-out reaches die y 741.6 um,
beside the seven lowest verdict pins (``vd_resume[0]`` to
``vd_resume[6]``); those pins are unchanged. Its workload power is
79.77 mW at the typical corner (the partial sign-off of run 14e), against
release 1.1's 95.61 mW. Its static drop from the same feed points was
0.110% in run 13j and has not been measured on run 14e's database. Its
views (section Views) replace those of release 1.1 in a chip that takes
release 2.0. They are written on the updated kit, like those of release
1.1, and every figure of release 2.0 in this document comes from the
hand-off of the head's database of run 14e, commit 701404e, unless a run is
named.

Pins
----

The positions of all pins are given in the Pin map document, which a committed
script generates from the DEF of the head's database (``make pin-map``).
Written from release 2.0's DEF, the map is the same as the one written from
the frozen DEF.
The edges carry these groups, west and east from north to south and north
from west to east:

===== ====== ============================================================ =====
Edge  Layer  Pin groups in order                                          Pins
===== ====== ============================================================ =====
West  Metal3 ``hdr_valid``, ``hdr_port``, ``hdr_profile``,                1,067
             ``hdr_handle``, ``hdr_ipv4``, ``hdr_cont``, ``hdr_tag``,
             ``hdr_data[1023]`` down to ``hdr_data[0]``
East  Metal3 ``vd_valid``, ``vd_handle``, ``vd_verdict``, ``vd_reason``,  44
             ``vd_tag``, ``vd_resume``
North Metal2 ``scan_en``, ``test_mode``, ``scan_in[0:16]``,               125
             ``scan_out[0:16]``, ``clk``, ``rst_n``, ``pclk``,
             ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``,
             ``apb_addr``, ``apb_wdata``, ``apb_rdata``, ``apb_ready``,
             ``apb_slverr``
South                                                                     0
===== ====== ============================================================ =====

The west pins follow the parser's bit order and are spread over the core
height at a pitch of 2.10 to 2.52 um. The verdict pins stand between the two
SRAM groups, from y = 961.38 down to 702.66 um. The north pins run from
x = 463.20 to 1,037.28 um, with ``clk`` and ``rst_n`` at the middle of the
edge.

Supply
------

The supply pins are vertical TopMetal1 straps, 18 of ``VDD`` and 18 of
``VSS``, that run the height of the core. Each strap is 4.0 um wide with
4.0 um between a ``VDD`` and a ``VSS`` strap, and a pair repeats every
100.8 um. Strap centres are at x = 43.28 to 1,756.88 um for ``VDD`` and
35.28 to 1,748.88 um for ``VSS``. Inside the block the Metal1 followpin
rails connect straight up to the straps, and Metal5 straps over the SRAMs
join the macros' Metal4 supply pins to TopMetal1. ``VDDARRAY!`` of the SRAMs
is joined to ``VDD`` inside, so the chip supplies only ``VDD`` and ``VSS``.

The chip connects the block with TopMetal2 straps that run east to west
across it, ``VDD`` and ``VSS`` alternating, each rail at a pitch of 200 um,
with vias down where a strap crosses a TopMetal1 pin of its net. The static
drop analysis of the block assumed this grid. Its feed points are written by
``tclsh flow/supply_feed.tcl`` from the frozen DEF at a pitch of 200 um, and
sign-off reads the same points for every database:

====== ========= =========== ==================================================
Rail   Layer     Feed points Positions
====== ========= =========== ==================================================
VDD    TopMetal1 216         18 pins x 12 straps, y = 50, 250 ... 2,250 um
VSS    TopMetal1 216         18 pins x 12 straps, y = 150, 350 ... 2,350 um
====== ========= =========== ==================================================

A chip grid at another pitch is not covered by that analysis, and the
script writes the points again from its pitch argument for a rerun. The
drops of the block's grid and of the chip's TopMetal2 grid add, so the 2%
per rail (24 mV at 1.20 V) at the cells is shared: from release 3.0 the
block holds its static drop within 1% (12 mV) from the feed points, and the
chip's grid may drop the other 1% up to them. Releases 1.0 to 2.1 were held
within 2% from the feed points. At the
workload's activity (93.07 mW at the typical corner) the frozen layout drops
1.43 mV (0.119%) on ``VDD`` and 1.33 mV (0.111%) on ``VSS`` from these
points (run record Closure of the frozen layout). The ECO database drops
2.05 mV (0.171%) on ``VDD`` at 95.27 mW (run record Kit-update ECO).

Routing over the block
----------------------

The block routes signals on Metal1 to Metal5, and its grid uses Metal1,
Metal5 (over the SRAMs only) and TopMetal1. The chip may route over the
block on TopMetal2 only. The LEF abstract obstructs Metal1 to Metal5 over the
whole die but carries no obstruction on TopMetal1, because the chip's grid
lands on the supply pins there. The chip must therefore keep its signal
routing off TopMetal1 over the block by its own blockage or layer setting.

Fill and density
----------------

The rows of the block hold filler cells, but no metal fill was added on any
layer and the density rules were not run at block level. Metal fill over the
block and the density check across it are left to the chip.

Clocks
------

``clk`` is the core clock at 175 MHz (5.714 ns; 155 MHz, 6.45 ns, before
release 3.0), with 0.19 ns of setup
uncertainty, and ``pclk`` the APB clock at 50 MHz (20 ns), with 0.6 ns. Hold
uncertainty is 0.05 ns on both. The two are asynchronous, so the chip need
not balance one against the other. Both run at 25 MHz (40 ns) in mode
``shift``. ``clk`` clocks 16,932 flip-flops and 16 SRAM clock pins, and
``pclk`` 91 flip-flops (the run records Wire model against the sign-off
extraction, and Clock tree, hold buffers and the flow checks). In release
2.0 ``clk`` clocks 17,151 flip-flops, the spare ones included, and ``pclk``
91.

========================================== ================= ================= =================
Figure, sign-off                           Slow              Typical           Fast
========================================== ================= ================= =================
``clk`` mean register latency, frozen      2.298 ns          1.489 ns          1.029 ns
``clk`` mean register latency, ECO         2.225 ns          1.486 ns          1.062 ns
``pclk`` mean register latency, frozen     0.393 ns          0.254 ns          0.175 ns
``pclk`` mean register latency, ECO        0.391 ns          0.257 ns          0.179 ns
``clk`` register skew, frozen              0.481 ns                            0.319 ns
``clk`` register skew, ECO                 0.691 ns                            0.348 ns
SRAM clock pins ahead, frozen              0.377 to 0.572 ns                   0.143 to 0.247 ns
SRAM clock pins ahead, ECO                 0.336 to 0.456 ns                   0.155 to 0.189 ns
Port registers from the mean, frozen       0.138 ns                            0.085 ns
Port registers from the mean, ECO          0.108 ns                            0.067 ns
``clk`` mean register latency, 2.0         2.070 ns                            0.969 ns
``pclk`` mean register latency, 2.0        0.536 ns                            0.234 ns
``clk`` register skew, 2.0                 1.325 ns                            0.629 ns
SRAM clock pins ahead, 2.0                 0.385 to 0.499 ns                   0.143 to 0.231 ns
Port registers from the mean, 2.0          0.344 ns                            0.159 ns
========================================== ================= ================= =================

The figures come from the whole sign-off runs and from ``make
clocks-signoff`` on their extractions (run records Closure of the frozen
layout and Kit-update ECO, runs 07b and 08h). Those of release 2.0 come
from ``make clocks-signoff`` on the extraction of its hand-off, and its
typical corner was not measured. In release 2.0 the latest registers are
spare flip-flops in the SRAM pin strips, whose D inputs are tied
(``spare_strip15_flop0`` at 3.051 ns at the slow corner), and the earliest
are the S0 window registers (1.726 ns). Without the spare flip-flops the
skew is 0.684 ns at the slow corner and 0.338 ns at the fast corner (a
listing of the register arrivals on the same extraction). In the ECO
database the five registers of ``s8_pfx_row[299:295]`` sit behind two
buffers of the last repairs and set the skew (2.762 to 2.789 ns at the slow
corner, against 2.505 ns for the next). The top balances its clock to the
database that it takes.

The SRAM clock pins sit on a short branch of the ``clk`` tree that arrives
ahead of the registers (0.4 to 0.6 ns at the slow corner as planned in the
Specification, section SRAM read path). That branch sets the block's minimum
insertion delay, and the top must not balance against it. The port
registers are on the main tree, and sign-off bounds their skew from the mean
arrival to 500 ps. They are placed for their logic, not at their pins: in
release 2.0's final layout the verdict registers stand 216 to 2,352 um from
their pins, and the output budget leaves at least 1.120 ns at the slow corner
(Specification, section Port budgets). In release 2.0 the window
stages S0 to S2 are clocked ahead of the mean, so that the window inputs
meet hold without hold chains, and the farthest port register is an S0
window register 0.344 ns ahead of the mean at the slow corner
(``u_ingress.s0_window[445]``).

The port budgets count from the mean register clock arrival, because the
block's constraints take every port delay relative to the register nearest
the mean arrival. The stand-alone SDC names that register as the reference
(``u_fragtrack.s13_tag[19]$_DFF_P_/CLK`` for ``clk`` and
``u_apb.u_core_sync.sync_second[0]$_DFF_PP0_/CLK`` for ``pclk`` in release
2.0's views).
The top must therefore deliver its clock with the block's mean register
latency allowed for, so that the parser and the forwarding lookup see the
edge at the ``clk`` pin arrival plus that latency, and likewise the APB
master on ``pclk``. The timing models instead time each
port from the block's clock pin, with the latency inside their arcs.

Port budgets
------------

Every window input and verdict output is registered with no logic between,
except ``hdr_valid``, which also enables the clock gate of the S0 stage. The budgets are the external share of the cycle, counted from
the mean register arrival as above. Minimum delays are 0 on every port, every
input is driven by ``sg13g2_buf_2``, and the loads apply to the outputs.
In mode ``shift``, ``scan_en`` follows the scan enable protocol instead
(section Resets and test).

================================== ========== ========================= =====
Ports                              Clock      Maximum delay             Load
================================== ========== ========================= =====
``hdr_*``, in                      clk        2.6 ns
``vd_*``, out                      clk        2.9 ns                    40 fF
``apb_*``, in                      pclk       9.0 ns
``apb_*``, out                     pclk       9.0 ns                    20 fF
``scan_in``, ``scan_out`` 0 to 15  clk        a quarter of the period   20 fF
``scan_in``, ``scan_out`` 16       pclk       a quarter of the period   20 fF
``test_mode``, in                  clk        a tenth of the period
``scan_en``, in, ``func``          clk        a tenth of the period
``scan_en``, in, ``shift``         clk, pclk  30 ns (minimum 7.5 ns)
================================== ========== ========================= =====

What the block leaves inside each cycle is derived in the Specification,
section Port budgets. The hand-off of release 2.0 compared the slow model
with the flat routed block and its slow extraction (``make
handoff-compare-hold``), timing each port from the clock edge at the
block's clock pin with 5% OCV. Each figure is the worst of its group:

============================= ====== ========== ========== =====================
Ports (slow corner)           Count  Flat       Model      Largest at one port
============================= ====== ========== ========== =====================
``hdr_*``, latest arrival     1,067  6.031 ns   6.031 ns   0.000 ns
APB inputs, latest arrival    49     17.414 ns  17.413 ns  -0.001 ns
``vd_*``, clock to output     44     4.284 ns   4.286 ns   +0.004 ns
                                                           (``vd_handle[0]``)
APB outputs, clock to output  34     1.109 ns   1.109 ns   +0.001 ns
============================= ====== ========== ========== =====================

The same comparison at the typical and fast corners
(``HANDOFF_COMPARE_CORNER``) agreed within 2 ps at every port. The fast
model gives 1.951 ns of clock to output at the verdict. Without the derate
the outputs still agree within 4 ps, but the flat block gives the window
inputs 0.140 ns more (``hdr_tag[7]``) and the APB inputs 0.124 ns more at
the slow corner. The model's setup arcs already carry the derate and its
delay arcs do not, so the top derates the model's delays as it derates its
own cells and applies no derate to the model's checks. The figures of
releases 1.0 and 1.1 are in the run records Hand-off views of the frozen
database and Release 1.1 ECO.

A window sampled at rising edge *k* of ``clk`` has its verdict launched from
the output register at edge *k* + 16, continuations included (the Interface
document, section Ports). The latency is fixed at 16 cycles, within the
sign-off limit of 17, and the forwarding pipeline reserves that slot.
The testbench measured 16 cycles for every verdict in the whole sign-off run
of the frozen design. When no verdict is due, ``vd_valid`` and the other
``vd_*`` outputs are 0. Neither side can stall the other.

Resets and test
---------------

``rst_n`` and ``presetn`` are active low, asynchronous to the clocks, and
synchronized inside the block. The assertion and release of ``rst_n`` pass
two ``clk`` stages, ``clk`` must run while ``rst_n`` is low, and windows are
ignored until the third rising edge of ``clk`` after ``rst_n`` rises.
``presetn`` resets the APB slave at once and releases it through two
``pclk`` stages, and it resets the core half of the crossing through two
``clk`` stages. The constraints bound each reset port by ``set_max_delay``
to one core period (5.714 ns in ``func``, 40 ns in ``shift``), with no hold
check. What a reset of one domain alone does is given in the Interface
document, section Resets.

``scan_en`` and ``test_mode`` are held at 0 in mode ``func``. In mode
``shift``, ``test_mode`` is 1 and both clocks run at 25 MHz. Every SRAM is
then disabled and the reset synchronizers are bypassed, so the reset ports
reach the registers directly (the Specification, section Scan), and the
tester holds ``rst_n`` and ``presetn`` high. While ``scan_en`` is 1 the clock
gates are open and the chains shift. While it is 0 the registers capture
their functional inputs.

========= ======== ===================
Chains    Clock    Flip-flops
========= ======== ===================
0 to 15   ``clk``  1,057 to 1,060 each
16        ``pclk`` 91
========= ======== ===================

These counts come from the scan shift check on the signed-off layout, which
found all 17,023 flip-flops on the chains (the run record Whole sign-off of
the frozen design). Release 2.0 has 17 chains with its 17,242 flip-flops,
spare ones included. Its scan shift check passed on the database of run
13j and was not run on that of run 14e for this document, and its chain
lengths are not given here. The chains are stitched in the layout, so the
RTL ties ``scan_out`` to 0 and only the gate netlists carry them.

``scan_en`` changes only between 10 ns and 30 ns after a rising edge of
``clk`` at the block's pins, and ``pclk`` rises with ``clk``. It falls after
the last shift edge of a load, before the capture edge, and rises after the
capture edge, both times within that window. Testers drive a scan enable at
a fixed point of the cycle, away from the clock edge, so a test program
keeps the protocol by placing the change of ``scan_en`` at about 20 ns after
the rising edge of both clocks in shift and capture cycles alike. The 10 ns
on each side take up the tester's edge placement and the difference between
the chip's paths from its pins to the block's ``scan_en``, ``clk`` and
``pclk`` pins. The constraints of mode ``shift`` time ``scan_en`` against
both clocks with a minimum input delay of 7.5 ns and a maximum of 30 ns,
counted from the mean register arrival like every port budget, while mode
``func`` holds it at 0. The minimum stays below the protocol's 10 ns at the
pins for any insertion delay up to 2.5 ns (2.07 ns at the slow corner).

The scan enable is a buffer tree from the pin to all 17,242 flip-flops and
145 clock gates. Since mode ``shift`` leaves it free, that mode also times
the capture cycles, with ``test_mode`` at 1 and both clocks at 40 ns. With
the protocol's budget the worst setup slack of mode ``shift``, which is a
path from ``scan_en``, is +5.722, +7.172 and +8.017 ns at the slow, typical
and fast corners on release 2.1's database (the run record Scan enable in
shift mode, run 18b). The hold slack at the scan enable pins was +8.481 ns
at the slow corner and +9.269 ns at the fast one with the minimum counted
from the pins (run 18a); counting it from the mean arrival lowers it by the
insertion delay less 2.5 ns, to about +8.05 and +7.74 ns (estimates from
those figures). The window is narrower than the block needs because the
tester and the chip need the margin.

Views
-----

``make handoff`` writes the views of the head's database, release 2.0, into
build/handoff/hold/, a folder named after the layout's variant (the routed
design after the hold fix on the sign-off extraction). They are extracted
with the updated technology LEF and extraction rules (build/kit/, from
``make kit``), and a top that takes them must use the updated kit as well.
Releases 1.0 and 1.1 are built from their own commits under
build/release/1.1/ (``make release-build-1.1``), and the hand-off targets of
that commit, run in that folder, write their three folders there:

======================================== ========== ======================================= ========================
Database                                 Kit        Folder                                  Target
======================================== ========== ======================================= ========================
release 2.0 (the head)                   updated    build/handoff/hold/                     ``make handoff``
release 2.1 (monitor mode, metal ECO)    updated    build/handoff/monitor/                  ``make handoff``
frozen (release 1.0)                     installed  build/release/1.1/build/handoff/hold/   ``make handoff-hold``
kit-update ECO (release 1.0, taped out)  updated    build/release/1.1/build/handoff/eco/    ``make handoff-eco``
release 1.1 (RA flag policy ECO)         updated    build/release/1.1/build/handoff/flags/  ``make handoff-flags``
======================================== ========== ======================================= ========================

Each folder holds:

============================== ==================================================
File                           Contents
============================== ==================================================
``rag_guard.gds``              copy of the routed GDS
``rag_guard.lef``              abstract, with pin shapes equal to the DEF's
``rag_guard.v``                netlist without supplies, fill cells and antenna
                               diodes left out
``rag_guard_pg.v``             netlist with ``VDD`` and ``VSS``, fill cells left
                               out, antenna diodes kept for LVS at the chip
``rag_guard_<corner>.lib``     timing model of mode ``func``, one corner, written
                               in a session with that corner alone
``rag_guard_<corner>.spef``    sign-off extraction, name map included
``rag_guard_<mode>.sdc``       stand-alone constraints of ``func`` and ``shift``,
                               read back in a fresh session
============================== ==================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Sign-off extracts the updated kit with the same rules
at every corner, so the three SPEF files of release 2.0 are identical
(``*C_UNIT`` 1 pF) and the corners differ only in their Liberty views. The
frozen database's files, on the installed kit, differ in ``*C_UNIT`` (1.12,
1 and 0.88 pF), which carries the corner's wire capacitance, so a reader
must honour that unit. The models leave out the ``set_max_delay`` bounds
between ``clk`` and ``pclk``, on which no port arc depends.

Each view of release 2.0 was checked before it was copied out:

============================== ==================================================
File                           Check
============================== ==================================================
``rag_guard.lef``              SIZE 1851.84 BY 2407.86, 1,238 pins equal to the
                               DEF's (1,111 on Metal3, 125 on Metal2, 18 ``VDD``
                               and 18 ``VSS`` straps on TopMetal1), obstructions
                               on Metal1 to Metal5 only
``rag_guard.v``                module header, no supply
``rag_guard_pg.v``             module header, ``VDD`` and ``VSS`` as ports
``rag_guard_<corner>.spef``    the extraction read this DEF, the updated
                               technology LEF and the updated rules
``rag_guard_<mode>.sdc``       no ``source`` and no port-budget procedure, read
                               back in a fresh session with the same commands
                               and worst slacks, and no endpoint left untimed
``rag_guard_<corner>.lib``     1,238 pins, with arcs wherever the block times a
                               path
============================== ==================================================

The functional SDC holds 2,274 input delays, 190 output delays, 1,141
driving cells and 95 loads, and the shift SDC two more input delays, since
it times ``scan_en`` against both clocks. Every endpoint of both is timed.
The first stages of the two reset synchronizers sample the reset ports, and
so does ``sync_first[2]`` of ``u_apb.u_core_sync`` in mode ``shift``, where
the bypass of the core reset synchronizer passes ``rst_n`` to it. Only the
``set_max_delay`` on the reset ports bounds these paths. ``check_setup``
lists such endpoints as unconstrained, so the check takes an endpoint as
timed when a path with a required time reaches it, and fails on any other.
``apb_addr[1:0]`` are unread and are no endpoints. The worst slacks of the
functional SDC in the session that wrote it, with the three corners loaded,
are given below.
Sign-off picks the reference register at each corner on its own, yet the
worst setup and hold over all corners come within 2 ps and 1 ps of the
figures that the partial sign-off of run 14e recorded (+0.328 and +0.029
ns).

=================== ========== ==========
Corner              Setup      Hold
=================== ========== ==========
slow_1p08V_125C     +0.327 ns  +0.115 ns
typ_1p20V_25C       +1.812 ns  +0.068 ns
fast_1p32V_m40C     +2.307 ns  +0.029 ns
=================== ========== ==========

None of the 1,194 port paths compared for release 2.0 passes an SRAM pin
(a scan of each port's worst path at the slow corner), so those figures do
not rest on the kit's SRAM models. Any model figure whose path passes an
SRAM rests on the kit's SRAM Liberty views and is an estimate. At the fast
corner those views are characterized at -55 C while the cells are at
-40 C.

Release 2.1
-----------

Release 2.1 is a metal-only ECO of release 2.0. For the chip top:

* Masks. Metal1 to Metal5 and Via1 to Via4 change. Every base layer, the
  TopMetal1 grid and its pins, and the TopVia1 layer are those of release
  2.0 (the layer comparison in the Specification, section Release 2.1), so
  a revision takes new metal and via masks only.
* Pins. Ports, pin shapes and their order, the outline and the supply feed
  points are those of release 2.0, and ``make handoff`` writes a LEF
  abstract equal to release 2.0's byte for byte. The port budgets and the clock figures at the
  ports are unchanged, and the slow model again matches the flat block
  within 4 ps.
* Register. CTRL bit 1, ``monitor``, turns drops into passes with their
  reason codes, for a log-only trial; the ID register reads revision 2
  (Interface, release 2.1 version). Software of release 2.0 that writes 0
  to CTRL's reserved bits sees no change.
* Views. ``make handoff`` writes them into build/handoff/monitor/, checked
  as those of release 2.0.

Release 3.0
-----------

Release 3.0 is a new layout at 175 MHz of the release 2.1 function with
three repairs (item Function), for the derivative with six 10 GbE uplinks,
in release 2.1's slot. For the chip top:

* Clock. ``clk`` runs at 5.714 ns. ``pclk`` (20 ns), the scan shift clock
  (40 ns), the uncertainties, corners and OCV are unchanged, and so are the
  port budgets in nanoseconds (window inputs 2.6 ns, verdict outputs 2.9 ns,
  APB 9 ns), so the parser and the channel to the forwarding lookup keep
  their share of each path.
* Timing model. ``make handoff`` writes new Liberty views at the three
  corners, a new netlist, SPEF and SDC by mode (build/handoff/hold/). The
  top times the block with them at 5.714 ns.
* Pins. Ports, pin shapes and their order, the outline and the supply feed
  points are release 2.1's (the sign-off's frozen check against release
  2.1's final DEF). The LEF abstract of release 3.0 is not yet written (`make handoff` not run on it).
* Function. Release 2.1's, with the register map and the ID (revision 2),
  except for three repairs seen at the ports. An RA option other than a
  prefix-information option that runs past the window is passed unread, so
  the RA's continuation moves on instead of being held again (Interface,
  section RA options and holds). A first fragment whose hold becomes a
  PENDING drop records that drop, and its later fragments take it
  (Interface, section Fragments). A core reset no longer changes an APB
  answer already given (Interface, section Resets). Latency 16 cycles and
  one window a cycle. The interface gives the range of verdicts around a
  CTRL write at 5.714 ns.
* Supply. The block holds its static drop within 1% (12 mV) from the feed
  points (section Supply), at 0.095% (1.14 mV) at a workload power of
  80.16 mW at the typical corner, in the working build of commit 4e75b03.

Not checked at block level
--------------------------

The run records Closure of the frozen layout, Kit-update ECO and Hand-off
views of the frozen database, and the hand-off of release 2.0, leave these
unchecked:

* the kit's extra DRC rules, which the sign-off configuration keeps off at
  this size, and the density rules, with no metal fill
* the inside of the SRAM macros, which DRC and LVS take as the kit's black
  boxes, and glitch power
* the abstract in a router at the chip top, its antenna values against the
  kit's deck, and antennas across the block edge
* hold and the shortest clock to output of the models against the flat
  block, and any model of mode ``shift``
* the GDS copy and the netlists beyond their headers, with no simulation or
  equivalence check on the hand-off files
* any view in a chip top, release 2.0's included (the databases of
  releases 1.0 and 1.1 are signed off, the ECO on the updated kit in run
  08h and release 1.1 in the run record Release 1.1 ECO)
* the whole sign-off of run 14e's database, from which release 2.0's views
  are written (run 13j's database passed it, and run 14e's passed a partial
  sign-off of placement, routing, power, slack, constrained endpoints and
  exceptions)
* the views of releases 1.0 and 1.1 from their own commit, which were not
  written again for this document
