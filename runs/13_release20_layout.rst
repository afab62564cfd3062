Release 2.0 layout
==================

Release 2.0 is a fresh layout of the release 1.1 function on the updated
kit, in release 1.1's outline with its pins from ``flow/pins.txt``, with
the spare cells and, from run 13f on, the clock gates of the enable
registers. Release 1.1's frozen layout is the comparison: its global route
began 2,341 tracks over the adjusted capacity at the mouths of the table
channels and its routed setup slack was +0.272 ns (release 1.1's base
flow, as rebuilt by the release run of commit c88cc78).

Each run below was judged at global route, and only a run whose global
route ended with every edge on a free track went on to detailed routing.
The flow's figures are from its logs (GRT-9038 and GRT-9010 for the global
route, RCX-0910 for the routed extraction).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Run
     - Change
     - Global route
     - Result
   * - 13a
     - head flow on the updated kit, 60 um channels, outline derived from
       the synthesis
     - stopped (GRT-0232); 521 nets must cross the mouth of the
       ``u_pfx_bank4`` and ``u_src_way0`` channel over 274 tracks
     - the derived outline also differed from release 1.1's, which the
       pin list rejected (FLW-0923); the outline is now fixed
   * - 13b
     - release 1.1's outline, 80 um channels
     - stopped; 880 tracks and 25 edges short in the back-end channel of
       ``u_pend`` and ``u_cnt`` (two-port counter SRAM)
     - back-end channels widened
   * - 13c
     - 120 um back-end channels, cells in front of each mouth held to 50%
       over 40 um
     - 1,290 tracks over the adjusted capacity after the first pass, all
       with free tracks; 2,945 after the repairs
     - routed in 28.5 minutes with no violation, but setup -4.357 ns on
       the routed extraction: the bit masks of the four source ways
   * - 13d, 13e
     - channels closed to all but capture flops, SRAM ties and spare cells
     - 6,545 tracks over after the repairs; then stopped at the mouths
       with 100 um back-end channels and the gated RTL
     - cells pushed out of the channels crowded the mouths; the region
       was dropped
   * - 13f to 13h
     - gated RTL; a buffer at each channel mouth for nets to several
       channels; 80 or 90 um table channels, 100 or 120 um back-end
     - stopped in every run: up to 764 nets at the mouth of the
       ``u_src_way1`` and ``u_src_way2`` channel, with the mouth buffers
       stacked inside the mouth's density limit
     -
   * - 13i
     - as 13j with a hold margin of 0.02 ns in the flow, to cut hold
       buffers
     - stopped at the mouth of the ``u_src_way1`` and ``u_src_way2``
       channel (408 edges short)
     - the flow keeps its margin of 0.07 ns
   * - 13j
     - mouth buffers 60 um west of the mouth, 80 um table and 120 um
       back-end channels
     - 1,800 tracks over the adjusted capacity on 992 edges after the
       first pass, 3,723 after the repairs, all with free tracks
     - routed in 102 seconds with no violation; setup +0.256 ns and hold
       +0.036 ns on the routed extraction

The cause in run 13c
--------------------

The worst ends were the bit-mask pins of ``u_src_way2`` and ``u_src_way3``
(``A_BM[41]`` to ``A_BM[63]``), all driven by ``u_srctable.s6_bm[1]``,
which reaches 128 pins in four SRAMs in three channels. Repair had built
its buffer tree with buffers legalized in the channel strips, and a channel
opens only at its west mouth, so a buffer in one channel that drove pins in
another ran its wire out through one mouth and in through the other::

   rebuffer21025 at (1415, 1224) -> load_slew39434 at (1462, 956)
       routed 1290 um for 315 um of distance
   load_slew46035 (sg13g2_buf_2) drives 0.26 pF, 0.61 ns

The global routes had the same detours, yet their estimate put the worst
end at -0.97 ns. The fix in the floorplan is a buffer at each channel
mouth for every net that reaches SRAMs in more than one channel
(``flow/channel_buffers.tcl``, 41 buffers on 17 nets), so that each
channel's pins hang on a driver of their own at its mouth. Closing the
channels to other cells (runs 13d and 13e) cured the detours too but
crowded the mouths.

Settings of run 13j
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1 base flow
     - Run 13j
   * - Starting utilization (cells after the scan swap, with macros)
     - 62% (derived outline)
     - 63.2% (fixed outline)
   * - Table and back-end channels
     - 60 um and 60 um
     - 80 um and 120 um
   * - Global route over adjusted capacity, after the first pass
     - 2,341 tracks at the table channel mouths (after its iterations)
     - 1,800 tracks on 992 edges, all with free tracks
   * - Global route over adjusted capacity, after the repairs
     - 2,700 tracks
     - 3,723 tracks on 1,655 edges
   * - Clock tree, ``clk``, at the tree step
     - not comparable
     - latency 2.49 to 3.17 ns, skew 0.68 ns (estimate)
   * - Detailed route
     - clean
     - 102 s, no violation
   * - Routed setup and hold (flow's extraction)
     - +0.272 and -0.055 ns
     - +0.256 and +0.036 ns

The aim of no overflow in the first pass is not met: 1,800 tracks stand
over the adjusted capacity after the first pass, every one of them on an
edge with free tracks, where the adjustments keep part of each layer for
pin access. Most are at the table channel mouths and at the east ends of
the back-end channels.

The back-end column is 725 um tall with 120 um channels, so its keep-out
reaches die y 741.6 um and the seven lowest verdict pins (``vd_resume[0]``
to ``vd_resume[6]``, 702.7 to 738.8 um) face the column's top. Their nets
run north along the die edge for 3 to 39 um to free core. At 100 um the
column cleared the pins, but the global route stopped (runs 13e and 13g).

Sign-off of run 13j
-------------------

The whole sign-off of run 13j on the updated kit, with release 1.1's
database built from its commit as the frozen check's start, passed 30
checks and failed only the record check, whose rows in ``runs/signoff.csv``
still held the frozen design's figures; a second whole run with
``--record`` wrote this database's figures (excerpt in
``runs/13_signoff_excerpt.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 10c)
     - Release 2.0 (run 13j)
   * - Setup, slow corner
     - +0.100 ns
     - +0.318 ns
   * - Hold, fast corner
     - +0.024 ns
     - +0.044 ns
   * - Workload power (typical)
     - 95.61 mW
     - 85.23 mW
   * - of it: sequential
     - 58.51 mW
     - 44.83 mW
   * - of it: clock network
     - 20.23 mW
     - 22.76 mW
   * - of it: SRAMs
     - 12.65 mW
     - 12.65 mW
   * - Clock skew (sign-off)
     - 0.69 ns
     - 0.55 ns
   * - Clock slew at clock pins (typical)
     - 90.1 ps
     - 83.6 ps
   * - Static IR drop
     - 0.171%
     - 0.110%
   * - Cell area
     - 1,717,900 um2
     - 1,819,259 um2
   * - Hold buffers
     - 1.63% of cell area
     - 3.31% (6,540 buffers)

The power falls by 10.38 mW, 0.77 mW under the goal of 86.0 mW. The
flip-flops' power fell by 13.7 mW, near the 12.8 mW estimated for the
clock gates, but the clock network rose by 2.5 mW where the budget
counted 2.3 mW of saving: the 104 new gates and their branches, and the
leaves of the spare flip-flops, cost more than the leaves that the gated
registers left. The margin is smaller than the budget's 4.2 mW.

Hold buffers take 3.31% of the cell area, over the specification's limit
of 2% and far over release 2.0's aim of 1.0%, and the miss stands in
``tb/pending``. Of the 6,540 buffers, 1,034 chains pad the S0 window
inputs from the ``hdr_`` ports, whose hold budget counts from the mean
clock arrival while the S0 branch arrives after it (1.45 ns at the fast
corner against a mean of 1.37 ns), and 1,713 buffers pad scan shift paths
that cross branches, mostly from S1 into S0. With the delay cells banned,
each ``sg13g2_buf_2`` adds far less delay than the delay cell that it
replaces. Lowering the flow's hold margin (run 13i) stopped the global
route, so the cure lies in the clock tree (the S0 branch at the mean
arrival) and in chains stitched by clock branch.

``make power-breakdown`` on the recorded run's power table gives the
groups that moved against release 1.1 (Run record Power breakdown of
release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Release 1.1, mW
     - Release 2.0, mW
   * - Clock buffers and inverters
     - 20.09
     - 22.38
   * - Clock gates
     - 0.14
     - 0.38
   * - Flip-flops, internal, ungated ``clk``
     - 20.18
     - 5.98
   * - Flip-flops, internal, gated ``clk``
     - 34.38
     - 34.45
   * - Hold buffers
     - 0.76
     - 1.59
   * - SRAMs
     - 12.65
     - 12.65

The project's grid current check passes on this run's drop (worst TopVia1
at 1.4% of its limit), as do the scan shift through 17 chains, the
four-state reset check, the lockstep with release 1.1 and the banned-cell
check; the hold share and the spare coverage pass only under their rows in
``tb/pending``.

Not checked in this record: the hand-off views of release 2.0, the CI
time on a clean checkout, and a release run.
