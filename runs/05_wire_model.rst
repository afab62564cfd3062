Wire model against the sign-off extraction
==========================================

The layout that first passed sign-off needed 1,620 hold cells after routing,
because a gated capture branch arrived 0.57 ns late at the fast corner
(the run record Whole sign-off of the frozen design). The flow had seen that branch balanced. Its wire values
came from the platform, which gives each via 2 ohm, while the kit's technology
LEF gives 20 ohm a cut on Via1 to Via4, 4 on TopVia1 and 2.2 on TopVia2.
Sign-off sets every cut layer to the LEF value before it extracts.

The platform's values reach the routed extraction too. ``set_layer_rc -via``
without ``-corner`` writes the value into the database's cut layer, both in
the router and in OpenROAD, and the extraction reads the cut resistance from
there. The platform script is sourced by the old ``flow/parasitics.tcl`` and
again by the detailed placement step, so every database of the flow carried
2 ohm cuts. Extracted with them, the signed-off layout read at a median 0.20
of sign-off's resistance per net (signal and clock alike), with the
total capacitance within 2%. The router's own extraction of the same database with
the cut layers set to 20 ohm came within 0.5% of sign-off's resistance.

Measurement
-----------

``flow/wire_rc_fit.py`` reads the routed wiring of every net from the DEF
(length on each layer, vias on each cut layer, a via of n cuts counting as
1/n) and each net's total capacitance and resistance from the SPEF files. It
fits them by least squares, for signal nets, clock nets on the default rule,
clock nets on the tree's non-default rule, and all clock nets together. It was
run on sign-off's copy of the hold-fixed layout (``build/signoff/rag_guard/
layout/final.def``) and sign-off's three extractions of it, with nets of
20 um and more (43,774 signal and 6,357 clock nets)::

   python3 flow/wire_rc_fit.py --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
       --def build/signoff/rag_guard/layout/final.def \
       --spef slow=build/signoff/rag_guard/parasitics/slow_1p08V_125C.spef \
       --spef typ=build/signoff/rag_guard/parasitics/typ_1p20V_25C.spef \
       --spef fast=build/signoff/rag_guard/parasitics/fast_1p32V_m40C.spef \
       --output build/wire_fit/wire_rc_fit.txt

Sign-off extracts once, with the single model of the kit's rules file, and
writes the three corners from it with only ``*C_UNIT`` changed (1.12, 1 and
0.88 pF). The bodies of the three files are identical, so resistance is not
scaled between corners and capacitance is scaled by exactly those factors.
The flow's ``CORNER_CAPACITANCE`` already holds them.

Resistance is fitted within 0.3% on 90% of the nets. It equals the rules
file's value for a minimum-width wire, 0.44 ohm/um on Metal2 to Metal5, and
the fitted cuts are 20.0 to 20.2 ohm, so the LEF values are kept. Capacitance
per layer is an average over the neighbourhoods of the layout, so single nets
scatter about it (16% median error on signal nets). Clock wires have about a
quarter less capacitance per length than signal wires (0.125 against
0.171 fF/um over all layers). Metal1
carries 0.1% of the routed length and cannot be fitted. Signals do not use
TopMetal1, and it gets no value.

=========== ============ =========== =========== ============
Layer       Resistance   Signal C    Clock C     Length share
            ohm/um       fF/um, typ  fF/um, typ  (signal)
=========== ============ =========== =========== ============
Metal2      0.439        0.185       0.107       19%
Metal3      0.441        0.175       0.153       31%
Metal4      0.440        0.183       0.133       31%
Metal5      0.440        0.145       0.115       19%
Via1 to 4   20.0 to 20.2 none        none        none
=========== ============ =========== =========== ============

The cut resistance is in ohm a cut.

Capacitance at the slow corner is these values times 1.12 and at the fast
corner times 0.88. One value per length for a whole net, vias included,
depends strongly on the net's length, since a short net has more vias per
length: signal nets under 20 um carry 9.0 ohm/um, those over 500 um 1.1.

Wire values
-----------

``flow/parasitics.tcl`` now sets, for each corner of ``CORNER_CAPACITANCE``,
every routing layer to the fitted signal values (Metal1 with the rules'
0.69 ohm/um and Metal2's capacitance), every cut layer to the LEF value,
``set_wire_rc -signal`` to 1.298 ohm/um and 0.171 fF/um and
``set_wire_rc -clock`` to 1.148 ohm/um and 0.125 fF/um (typical capacitance,
scaled per corner). It also writes the LEF cut values into the database, so
that every routed extraction of the flow uses them, whatever a step sourced
before. ``read_corner_spef`` is unchanged, since its scaling is the one
sign-off applies.

The signal value is the plain least-squares fit of each net's resistance
against its length. For the clock the fit is weighted by each net's
capacitance squared, which fits the wire's own delay: a clock net's
resistance sits mostly in the via stacks at its sinks, where it drives little
load, and the plain fit (2.03 ohm/um) put the tree's mean arrival 0.26 ns
late on placement estimates, against 0.05 ns with the weighted fit.

Comparison on the routed layout
-------------------------------

The signed-off layout was loaded in OpenROAD from the DEF, with the slow and
fast Liberty files of ``flow/config.mk`` and the design's constraints, once
for each set of parasitics. Insertion delay is the clock arrival at the
16,932 flip-flops of ``clk`` (midway between early and late, as the sign-off
SDC helper takes it), and at the 16 SRAM clock pins. With sign-off's own
SPEF files the session gives sign-off's figures (setup +0.133 ns, hold
+0.073 ns, latency 2.192 ns, skew 0.867 ns).

==================================== ===================== ===================== ======= ======= =======
Parasitics, old and new values       ``clk`` slow, ns      ``clk`` fast, ns      Setup   Hold    Hold
                                     min / mean / max      min / mean / max      slow    slow    fast
                                     (SRAM mean)           (SRAM mean)           ns      ns      ns
==================================== ===================== ===================== ======= ======= =======
sign-off SPEF                        2.07 / 2.19 / 2.94    0.90 / 0.98 / 1.45    +0.133  +0.252  +0.073
                                     (1.65)                (0.74)
flow's routed extraction, old        2.00 / 2.10 / 2.47    0.81 / 0.86 / 1.03    +0.297  +0.223  +0.069
                                     (1.55)                (0.64)
flow's routed extraction, new        2.07 / 2.19 / 2.96    0.90 / 0.98 / 1.46    +0.100  +0.260  +0.073
                                     (1.65)                (0.74)
OpenROAD placement estimate, old     2.43 / 2.70 / 2.95    1.15 / 1.36 / 1.57    +0.118  +0.049  -0.204
                                     (1.95)                (0.98)
OpenROAD placement estimate, new     2.14 / 2.24 / 2.33    0.93 / 1.02 / 1.12    +0.259  +0.231  -0.002
                                     (1.59)                (0.73)
router's placement estimate, old     2.16 / 2.21 / 2.27    0.90 / 0.95 / 1.04    +0.226  +0.308  +0.065
                                     (1.63)                (0.70)
router's placement estimate, new     2.33 / 2.38 / 2.47    0.97 / 1.01 / 1.05    +0.269  +0.291  +0.066
                                     (1.75)                (0.74)
router's global-route estimate, old  2.29 / 2.38 / 2.62    0.95 / 1.02 / 1.15    +0.036  +0.277  +0.016
                                     (1.81)                (0.79)
router's global-route estimate, new  2.51 / 2.59 / 2.84    1.06 / 1.13 / 1.27    -0.161  +0.246  +0.044
                                     (1.98)                (0.88)
==================================== ===================== ===================== ======= ======= =======

The flow's routed extraction is the router's extraction of the layout, read
per corner through ``read_corner_spef``, with 2 ohm cuts in the database
(old) and with 20 ohm (new). The router's estimates were written as SPEF by
the router, on its own global route of the layout, and timed in OpenROAD.

Per net, at the slow corner, against sign-off (ratio of the sums over the
nets; the Elmore delay is the wire's, to the farthest load, without pin
loads; correlation of the logarithms 0.90 to 0.999 in every row):

=================================== ========== ========== ========== ==========
Parasitics                          Signal C   Signal     Clock C    Clock
                                               Elmore                Elmore
=================================== ========== ========== ========== ==========
flow's routed extraction, old       1.02       0.44       1.06       0.37
flow's routed extraction, new       1.02       0.96       1.06       1.03
OpenROAD placement estimate, old    0.95       1.39       1.18       1.56
OpenROAD placement estimate, new    0.94       0.94       1.07       0.84
router's placement estimate, old    0.97       1.45       1.09       0.74
router's placement estimate, new    0.96       0.99       1.27       0.97
router's global-route estimate, old 1.00       0.87       1.58       0.96
router's global-route estimate, new 1.14       0.81       1.70       1.43
=================================== ========== ========== ========== ==========

What is left
------------

The routed extraction now matches sign-off to within 0.03 ns of setup and
0.02 ns of insertion delay, so the timing repair after routing sees the
capture branch as sign-off does. That repair still reads a nominal
extraction at both corners, which is what its 0.3 ns setup margin covers.

No estimate before detailed routing sees the spread of the tree. The longest
clock arrivals at sign-off come from clock wires that the router takes up and
down between Metal4 and Metal5 (``clknet_leaf_8_clk``: 100 Via4 cuts on
1.05 mm of Metal5, 3.2 of its 3.9 kohm in vias), which a global route lays
straight. The estimates put the skew of the flip-flops at 0.1 to 0.5 ns,
against sign-off's 0.87 ns.

The global-route estimates read higher than before: the estimate takes a
stack of 20 ohm cuts at every pin and a gcell of wire for short nets (signal
capacitance at a median 1.46 times sign-off's), and clock wires get the signal
capacitance per layer, since ``set_layer_rc`` has no separate clock value
(1.7 times sign-off's). On the worst path of that estimate each stage is 10
to 50 ps slower than at sign-off, and the worst setup slack is 0.29 ns below
sign-off's (0.10 ns with the old values, which the platform took from a
correlation on other designs). The repair
on the global routes will therefore spend more area on setup than it needs.

Not checked
-----------

The flow was not rerun with the new values in this record, so the hold cells
and slack of a layout built on them are not measured here. OpenROAD's own
global-route estimates could not be used: read back from guide files, their
networks were broken (no path from the driver on 7,755 nets of one file, and
the pin-to-pin paths of another were disconnected), and OpenROAD's own global
route of the finished layout overflowed 5,459 times with 32% more wire than
the detailed routes, which put the insertion delay near 3 ns. The router's
global route stands in for them.
