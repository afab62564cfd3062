Release 3.0 layout
==================

Release 3.0 lays out the release 2.1 function at 5.714 ns on the updated
kit, in release 2.1's outline and pins. This record covers the timing of
release 2.1's layout at the new period, the SRAM clock branch that fixes it
at its cause, the layouts 21a to 21e, the floorplan changes for the global
route, the strip spare flip-flops' clock, and the power with and without the
levers. Every run is the head's flow on the updated kit with eight threads,
from synthesis to the hold stage on sign-off's extraction.

Release 2.1 at 5.714 ns
-----------------------

Release 2.1's final database, timed with the flow's timer and extraction at
the slow corner and the constraints at 5.714 ns (``make endpoint-groups
ENDPOINT_VARIANT=monitor``), fails 167 endpoints, worst -0.407 ns, total
-24.28 ns::

   kind             stage count worst ns  source or worst path
   SRAM read        P2       61   -0.407  u_pending.u_pend.u_macro
   SRAM read        S8       25   -0.342  u_srctable.u_src_way0.u_macro
   SRAM read        S13      16   -0.327  u_fragtrack.u_frag_way0.u_macro
   SRAM read        S8       27   -0.320  u_pfxtable.u_pfx_bank4.u_macro
   SRAM read        S13      18   -0.183  u_fragtrack.u_frag_way1.u_macro
   SRAM read        S17       7   -0.178  u_counters.u_cnt.u_macro
   slot extraction  S9        1   -0.043  u_optwalk.s8_slot_pos[30] -> g_slot[7].u_optslot.s9_malformed
   SRAM read        S8        4   -0.042  u_pfxtable.u_pfx_bank1.u_macro
   walks            S8        2   -0.022  u_optwalk.s7_start[1] -> u_optwalk.s8_overrun
   SRAM read        S8        5   -0.012  u_pfxtable.u_pfx_bank0.u_macro
   walks            S4        1   -0.003  u_walker.s3_non_first -> u_walker.s4_position[14]

163 of them are SRAM reads, whose clock pins came 0.385 to 0.499 ns ahead of
the mean register arrival on release 2.0's tree. The four logic paths miss
by at most 0.043 ns. The fix is therefore the SRAM clock branch, with no
change of stages.

Layouts
-------

===== ============================================================ ========= ========== ============= ============ =========
Run   Change                                                       First GR  Flow setup Sign-off      Sign-off     Power
                                                                   overflow  (routed)   setup         hold         (mW)
===== ============================================================ ========= ========== ============= ============ =========
21a   release 2.1's RTL; SRAM branch 1.05 ns ahead of the mean;    1,021     +0.268     met           -0.008       86.84
      rows cut in the channel middles; test_mode held in the flow
21b   the power levers; back-end channels 140 and 100 um           167       -0.045     not run       not run      not run
21c   strip spare clock buffer; trunk of drive-16 repeaters,       154       -0.075     -0.066        met          not run
      1.10 ns ahead of the mean
21d   1.15 ns ahead of the earliest capture register; east margin  222       +0.074     +0.073        +0.032       77.74
      closed to signal wires
21e   1.25 ns ahead; strip clock buffers raised while estimated    233       +0.246     +0.244        +0.026       77.31
      later than 0.10 ns before the mean
===== ============================================================ ========= ========== ============= ============ =========

The first global route's overflow is in tracks over the adjusted capacity,
before any repair. The flow's setup is the router's own extraction
after the detailed route. Sign-off's figures are its slack check at every
corner in both modes.

Run 21a, the first full layout at 5.714 ns, met setup at sign-off in every
corner and mode. It missed hold by 0.008 ns at one scan input
(``u_pfxtable.s6_men[3]`` to ``u_pfxtable.s6_wen``, fast corner), whose
registers stand 0.64 ns after the mean on the prefix table's gated branch.
It drew 86.84 mW against the goal of 84.53 mW, the faster layout's cost
without the levers: 2.31 mW over release 2.1 at 5.714 ns. The clocks check
failed on the strip spare flip-flops' clock slew (192 ps at typ against
150 ps), on leaves that the first strip rule (below) had given them.

Run 21b added the power levers. Its SRAM advance, counted from the mean,
fell short on the back end, where the trunk arrives last: the pending
buffer and counters' channel came 0.87 ns ahead of the mean and 0.75 to
0.79 ns ahead of its capture registers.

Run 21c missed setup at sign-off by 0.066 ns on fragment way 0's read
(``A_DOUT[23]`` to ``s13_way0_word[20]``). The capture registers of the
reads stand on gated branches that arrive about 0.4 ns before the mean, so
the branch, aimed at the mean, left the read 0.71 ns. Run 21d aims each
channel at its earliest capture register instead, which took every SRAM
clock pin 1.13 to 1.19 ns ahead of it at the tree stage.

Global route
------------

Run 21a's first global route ran 1,021 tracks over the adjusted capacity
(edges over their adjusted capacity before any repair), most of them at the mouth of the pending buffer and counters'
channel and in the die's 10 um margin east of the back end, and the rest at
the table channels' mouths. Three changes of the floorplan took it down:

* Rows end at the mouth of each channel's blocked middle, so the grid's
  Metal1 rails and their via stacks to TopMetal1 (one at each of seven
  TopMetal1 straps in each of the 11 rows of a middle) leave the channels.
  In the congestion report after the global route's repairs, the mouth of
  the prefix bank 4 and source way 0 channel went from 119 tracks over to 35.
* The back end's channels, 120 and 120 um, became 140 um for the pending
  buffer and counters and 100 um for the fragment ways. The first channel
  passes the held entry in and the pending entry out besides the macros'
  pins, and at 120 um its routes detoured round the pending buffer through
  the die's margins. The column keeps its height, and the verdict pins
  their side of it.
* The die's margin beside the east edge is closed to signal wires except
  where the east pins stand, since routes from the back-end channels' far
  ends ran north along it to the logic above.

Runs 21b to 21d give 154 to 222 tracks, on edges that all have free
tracks, spread over the channel mouths and the 231 um between the SRAM
groups where the verdict, fragment and counter logic meets the 44 verdict
pins. A fourth change, the channel mouths' cell density from 50% to 30%,
gave 280 and was not kept. No setting of the router was changed. The flow
check fails on any first-pass overflow and lists it in ``tb/pending``.

Strip spare flip-flops
----------------------

A spare flip-flop of a small strip group stands in a pocket deep in its
channel, where the tree builder can place no leaf. In release 2.0 it was
clocked up to 0.98 ns after the mean with 132.6 ps of slew. In run 21a each
joined the leaf of its nearest register: the nearest leaves drove clock
gates and arrived 0.24 ns before any other register, and the long leaf
wires took the clock slew to 192 ps at typ. From run 21c each flip-flop is
clocked through a buffer of its own beside it, whose input takes the tree's
sink; the flip-flops then came -0.01 to +0.49 ns from the mean (run 21d). A buffer
whose flip-flop is more than 0.15 ns late now moves up the tree, one level a
round, while the net above has room. A latency on the buffers' inputs for
the tree builder was also tried: it built chains of nine ``sg13g2_buf_2`` on
their branches, which the hold stage then padded, and was not kept.

Closure
-------

Run 21e is the head's layout (working build of commit 7ab628f). Its whole
sign-off with ``--record`` gave SIGNOFF OPEN, 29 checks passed and the
faults check open on the one fault that ``tb/pending`` lists::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   OPEN  faults       6 of 7 items passed
   SIGNOFF OPEN rag_guard (not signed off): 29 passed; open: faults; not applicable: lock, rebuilt, levels, record

============================= ================ =================
Figure                        Release 2.1      Release 3.0 (21e)
============================= ================ =================
period                        6.45 ns          5.714 ns
setup, slow corner            +0.328 ns        +0.244 ns
hold, fast corner             +0.029 ns        +0.026 ns
workload power, typical       79.77 mW         77.31 mW
synthesized cells             54,406           59,167
cell area                     1,749,532 um2    1,809,833 um2
clock slew, typical           129.6 ps         84.8 ps
register skew, slow           1.325 ns         0.590 ns
static drop                   1.02 mV          1.45 mV
============================= ================ =================

With the power levers the layout draws 77.31 mW, 7.22 mW under the goal
and 9.53 mW under run 21a, which had the same function without them; the
levers' estimate was 10.3 mW. Every SRAM read clock pin stands 1.08 to 1.28
ns ahead of its earliest capture register. The strip spare flip-flops
arrive 2.065 to 2.570 ns at the slow corner, against 1.980 to 2.552 ns for
the other registers, 18 ps past the latest. Hold buffers take 0.18% of the
cell area. The first global route ends 233 tracks over.

Not checked
-----------

The hand-off views of release 3.0 were not written, and no clean checkout
ran its release sign-off.

The density of the window store was not judged apart from the whole
placement: every run placed and legalized at 66 to 68% utilization.
