Release 2.1: monitor mode by a metal-only ECO
=============================================

Run 17a is the metal-only ECO of release 2.1 on the release 2.0 database
(``make monitor-eco``, commits 1d12554 and later; the edits of commit
e5cbb1a gave the same DEF by content). Its start, the database of ``make
hold``, equals the record of the clean build of commit 676b614: DEF digest
33a25b66cf8ed4ef55ea657ef32b8372 and all 34 GDS layer digests, also after a
full rebuild of release 2.0 with the channel procedure shared by the three
flow scripts. The ECO's DEF digest is 26483a137f09292f66d22c29d657e4b7 in
both builds.

Spare cells used
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Group
     - Cells
     - Kinds and functions
   * - spare_group58
     - 6
     - flip-flop (monitor register), MUX2 (write select), NAND2 and AND2
       (read-back on bit 1), inverter (word 0 decode), drive-4 buffer
       (repeater)
   * - spare_group68
     - 1
     - AND2, clears the ID's bit 4
   * - spare_group46
     - 1
     - AND2, sets the ID's bit 5
   * - spare_group66
     - 1
     - drive-4 buffer, repeater halfway to the verdict region
   * - spare_group70
     - 2
     - inverter and AND2, the verdict gate on bit 0

No spare cell is used as a hold buffer. The spare cell check with the
used-spares list passes: 11 listed, 11 in use, every other spare tied, 68 of
73 full groups and 52 of 52 small groups whole, and every standard cell
within 132.6 um of an unused spare cell. The farthest cells from an unused
AND2 stand 835.0 um away, at the east end of the SRAM pin strips, where only
small groups stand.

Route
-----

The ECO moved 4 pins of existing cells and wired 11 spare cells: 29 nets
changed pins, 19 of which had wires, which were removed. The incremental
global route and the detailed router left no violation and no antenna fault.
Sign-off's frozen check counts 45 nets rerouted and no cell added, removed,
moved or resized, and keeps base layers, clock tree, ports, pins, pin order
and outline.

The layer comparison with the release 2.0 record (``make monitor-layers``):

.. code-block:: text

   changed  8/0 Metal1 (2495 -> 2530 shapes)
   changed  10/0 Metal2 (426005 -> 426077 shapes)
   changed  19/0 Via1 (282 -> 282 shapes)
   changed  29/0 Via2 (258 -> 258 shapes)
   changed  30/0 Metal3 (274579 -> 274663 shapes)
   changed  49/0 Via3 (265 -> 265 shapes)
   changed  50/0 Metal4 (103900 -> 103956 shapes)
   changed  66/0 Via4 (91 -> 91 shapes)
   changed  67/0 Metal5 (51843 -> 51862 shapes)
   masks that change: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   9 layers differ, 0 of them base layers

A via layer's shape count holds the via masters, whose placements are part
of the digest, so it can change with no change of count.

New paths
---------

From ``make monitor-paths`` on the sign-off extraction (ns; the worst of
each group):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - write into the monitor register
     - 3.099
     - 4.282
     - 4.978
     - 0.768
     - 0.452
     - 0.287
   * - monitor and ``s15_verdict[0]`` to ``out_verdict[0]``
     - 3.945
     - 4.756
     - 5.220
     - 0.720
     - 0.431
     - 0.263
   * - read-back of bit 1
     - 1.657
     - 3.357
     - 4.371
     - 1.995
     - 1.231
     - 0.800
   * - ID bits 4 and 5
     - 1.462
     - 3.232
     - 4.268
     - 2.315
     - 1.447
     - 0.931
   * - core reset to the monitor register
     - 3.869
     - 4.712
     - 5.190
     - 1.947
     - 1.243
     - 0.843

These are function-mode figures with the constraints of commit 1d12554.

Against release 2.0
-------------------

Release 2.0's figures are those of its release run (clean checkout of
676b614). Release 2.1's come from the sign-off runs of the working build
named in the table: ``--only parasitics,timing`` (monitor_timing),
``--only size,equiv,...,drc,lvs`` (monitor_layout) and ``--only
design,bench,gatesim,equiv,rtl,power,ir,goals`` (monitor_function2), and the
project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, slow corner
     - +0.328 ns
     - +0.328 ns
   * - Hold, fast corner
     - +0.029 ns
     - +0.029 ns
   * - Timed endpoints
     - 74,583
     - 74,587
   * - Workload power
     - 79.77 mW
     - 79.77 mW (79.774)
   * - Static IR drop
     - 0.085% (1.02 mV)
     - 0.085% (1.02 mV)
   * - Hold buffers
     - 0.51% of cell area
     - 0.51%, no spare used for hold
   * - Cell area, cells
     - 1,749,532 um2
     - the same cells
   * - Wire length
     - 7.282 m
     - 7.285 m
   * - DRC, LVS, antenna
     - clean
     - clean (sign-off drc, lvs, antenna pass)
   * - Equivalence
     - netlist equal to the release 2.0 RTL
     - ECO netlist equal to the patched RTL (equivalence checking) and to
       the reference netlist (sign-off's equiv); the reference equal to the
       patched RTL

The first sign-off equivalence ran against a fresh synthesis of the patched
RTL and left five registers of the pending count undecided
(``u_pending.pend_in_use[1]`` to ``[5]``), as in release 1.1. The reference
netlist is now the release 2.0 synthesis with the ECO's cells joined by the
same edits (``eco/monitor/splice.tcl``), and sign-off's equiv passes.

Not checked: the kit's extra DRC rules and density, and the SRAMs' insides,
as for release 2.0. The lockstep with release 1.1's RTL is not run on
release 2.1, whose function differs by design.
