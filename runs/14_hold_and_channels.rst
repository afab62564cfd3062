Hold buffers and channel strangers
==================================

Run 13j met every sign-off bar but the project's own hold share: 6,540 hold
buffers, 3.31% of the cell area, against the specification's 2% and release
2.0's aim of 1.0%. The delay cells are banned on the updated kit, so every
hold buffer is a ``sg13g2_buf_2`` or larger, worth about 40 ps at the fast
corner. This record covers the diagnosis, the clock tree change that cut the
hold buffers, the global route failures that it exposed at one channel mouth,
and the floorplan rule that cured them. Runs 14a to 14e were made on a
rebuild of run 13j's database (equal flow and inputs), from the stage each
change touches.

Where the hold buffers were
---------------------------

Each hold chain of run 13j's final database was traced from its head to the
registers that it pads (a short script on the database, not committed):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Start of the padded paths, end
     - Buffers
     - Share
   * - ``hdr_data`` ports, S0 window flip-flops (D)
     - 4,013
     - 61%
   * - other ``hdr_*`` ports, S0 flip-flops and logic
     - 263
     - 4%
   * - S1 flip-flops, S0 flip-flops (SCD, scan shift)
     - 958
     - 15%
   * - the rest: scan shift paths between other stages and into the spare
       flip-flops, ``u_classify`` S6, ``u_pfxtable`` S6 to the SRAMs
     - 1,306
     - 20%

A header input path at the fast corner, at the tree step::

   clock network delay (propagated)   1.357   reference register, early
   hdr_data[100] -> input17349 (sg13g2_buf_2)   0.048
   S0 clock network delay             1.541   capture register, late
   clock uncertainty                  0.050
   library hold time                 -0.098
   slack before repair               -0.093   (-0.163 with the 0.07 margin)

The port budget counts from the register nearest the mean arrival, and an
input has no clock path in common with its capture register, so the 5%
derates apply to the whole 1.4 ns of latency on both sides (about 0.14 ns).
S0 stood 0.04 ns after the mean. The copies between window stages share the
trunk down to their clock gates and lose only a few picoseconds that way,
which is why S0 to S1 met hold with 0.09 ns to spare and no buffer.

Clock tree change
-----------------

The first window stages are clocked ahead of the mean, each copy stage a
little later than the one before it, so that the header inputs meet hold
with no chain and each copy keeps most of its slack
(``WINDOW_CLOCK_ADVANCE``: S0 0.36, S1 0.25, S2 0.10 ns at the slow corner,
set as latencies on the stages' registers before the tree, which the tree
builder builds as skew like the SRAM advance). The tree stages' hold margin
went from 0.07 to 0.03 ns; the routed layout keeps its last hold repair
from the sign-off extraction at 0.02 ns.

At the tree step of run 14e (fast corner, flow estimates):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 13j
     - Run 14e
   * - ``clk`` latency, slow corner
     - 2.49 to 3.17 ns
     - 1.78 to 2.39 ns
   * - S0, S1, S2 registers, fast corner
     - 1.45, 1.41, 1.43 ns (earliest)
     - 0.92, 0.97, 1.04 ns
   * - S3 to S8 registers, fast corner
     - 1.40 to 1.48 ns
     - 1.05 to 1.12 ns
   * - Worst copy hold before repair, S0 to S1, S1 to S2, S2 to S3
     - 0.090, 0.123, 0.127 ns
     - 0.077, 0.059, 0.047 ns
   * - Hold buffers at the tree step
     - 4,717
     - 61

The tree is shallower as well. In run 13j the clock paths to the stage gates
held chains of up to ten ``sg13g2_buf_8`` with a fan-out of one and about
10 fF each, which pad a branch to the latest one, and with S0 to S2 ahead
the latency fell by 0.7 ns at the slow corner.

Global route at the ``u_src_way1`` and ``u_src_way2`` mouth
----------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Run
     - Change
     - Global route
     - Result
   * - 14a
     - window advance and 0.03 ns margin, on run 13j's placement
     - 708 tracks over after the first pass; stopped after the repairs
       (GRT-1285: 665 nets must cross the mouth over 352 tracks)
     - setup repair at the tree step had taken out 12 of the 41 mouth
       buffers
   * - 14b
     - the mouth buffers kept from repair (``setDoNotTouch``)
     - stopped (648 nets over 352 tracks)
     - all 41 buffers kept
   * - 14c
     - as 14b with a design repair after the tree's setup repair
     - 3,801 tracks over after the first pass; stopped (655 nets)
     - dropped
   * - 14d
     - cells of other nets moved out of the closed channels
     - 951 tracks over after the first pass, 3,849 after the repairs, all
       with free tracks
     - routed with no violation; hold share 0.69%; sign-off timing failed
       (below)
   * - 14e
     - as 14d with the capture flip-flops behind a buffer kept in the
       channel, and spare groups in every SRAM pin strip, from placement
     - 754 tracks over after the first pass, 1,593 after the repairs, all
       with free tracks
     - routed with no violation; hold share 0.51%; spare cells 132.6 um at
       worst

The nets across the mouth in run 14b were counted from a database written
just after the first design repair on the global routes (a debug copy of
``flow/post_grt.tcl``, not committed). Of the 656 nets with pins on both
sides of the mouth, 222 reached the two SRAMs, 186 the capture flip-flops
and 19 ties, and 212 reached only other cells in the pin strips: rebuffers
and slew buffers of paths between the verdict region and the logic west of
the SRAM column, whose straight line crosses the column, legalized into the
nearest free rows, which are the strips::

   net20968: rebuffer20968 (in the channel) -> (1342, 954) and (1450, 954)
   net37422: load_slew37911 (in the channel) -> u_pfx_bank4 A_DIN[61] at (1815, 1622)

Runs 13d and 13e had closed the channels to every other cell by a region,
and the cells pushed out then crowded the mouths. ``flow/channel_strangers.tcl``
instead finds the cells that belong in each closed channel (those on a net
of its SRAMs, the spare cells, what drives them, and what their buffers
drive) and moves every other cell in the channel 10 um west of its mouth
before each legalization: before the tree, after the tree's repair, and
after each repair on the global routes. In run 14e it moved 72, 42, 23, 28,
15 and 13 cells.

Run 14d's rule missed the capture flip-flops that repair had put behind a
buffer on DOUT, and moved them out. Their clock leaves then reached them
across two channels, the final hold repair saw 0.53 ns of clock slew at the
typical corner and placed a buffer 300 um away, and sign-off's timing
failed (hold -0.138 ns at the fast corner on a capture chain, setup
-0.223 ns at the slow corner from a capture flip-flop). A cell driven by a
buffer of the channel's own now belongs to it (run 14e).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 13j
     - Run 14e
   * - Global route over adjusted capacity, first pass
     - 1,800 tracks on 992 edges
     - 754 tracks on 496 edges
   * - Global route over adjusted capacity, after the repairs
     - 3,723 tracks on 1,655 edges
     - 1,593 tracks on 881 edges
   * - Detailed route
     - no violation
     - no violation
   * - Hold buffers, final
     - 6,540 (3.31% of cell area)
     - 964 (0.51%)
   * - Routed setup and hold, flow's extraction
     - +0.256 and +0.036 ns
     - +0.333 and +0.026 ns
   * - Spare cells, farthest cell
     - 145.7 um
     - 132.6 um

The aim of no overflow in the first pass is still not met: 754 tracks
stand over the adjusted capacity, all on edges with free tracks.

Sign-off of run 14e
-------------------

Partial sign-off runs on run 14e's database (working build of commit
701404e): timing and power (all items pass; setup +0.328 ns at the slow
corner, hold +0.029 ns at the fast corner, workload power 79.77 mW against
85.23 mW in run 13j and the goal of 86.0 mW), placement, routing,
constrained and exceptions with ``--record`` (pass, figures in
``runs/signoff.csv``), and clocks (16 of 16 items pass, the S0 registers
0.344 ns ahead of the mean at the slow corner). The whole sign-off is the
release run of a clean checkout (README). A clean checkout's ``make hold``
gave a final DEF equal by content to the working build's
(``33a25b66...``).

The power fell by 5.5 mW. ``make power-breakdown`` on the recorded power
table:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.1, mW
     - Run 13j, mW
     - Run 14e, mW
   * - Clock buffers and inverters
     - 20.09
     - 22.38
     - 18.44
   * - Clock gates
     - 0.14
     - 0.38
     - 0.38
   * - Flip-flops, internal, ungated ``clk``
     - 20.18
     - 5.98
     - 6.02
   * - Flip-flops, internal, gated ``clk``
     - 34.38
     - 34.45
     - 34.41
   * - Hold buffers
     - 0.76
     - 1.59
     - 0.15
   * - SRAMs
     - 12.65
     - 12.65
     - 12.65

The clock network lost 3.9 mW with the padding chains and 0.7 ns of
latency, and the hold buffers 1.4 mW.

The project's clock script on the sign-off extraction (``make
clocks-signoff``, run for the hand-off) gives a ``clk`` register skew of
1.325 ns at the slow corner (0.629 ns fast), against release 1.1's 0.69 ns.
Without the spare flip-flops of the pin strips, whose D is tied and whose
leaves reach them up to 0.98 ns after the mean, it is 0.684 ns (0.338 ns
fast); S0 to S2 ahead of the mean are part of it by design. The mean
latency is 2.070 ns at the slow corner. Sign-off's clock slew rose from
83.6 ps (run 13j) to 132.6 ps against the limit of 150 ps, at the pin
strips' spare flip-flops, which the last repair buffers at 0.14 ns.
