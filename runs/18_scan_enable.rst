Scan enable in shift mode
=========================

Until this run both modes held ``scan_en`` by case analysis, at 0 in
``func`` and at 1 in ``shift``, so sign-off never timed a path from it, and
nothing stated when the tester may move it. The flow leaves it free with a
minimum input delay of 0 from the mean register arrival, a change right at
the clock edge. Read that way on the release 2.0 database with the sign-off
extraction, the worst hold at a scan enable input (SCE) is +0.447, +0.293
and +0.189 ns at the slow, typical and fast corners
(``spare_strip15_flop0/SCE``), and +0.185 ns at the fast corner with the
flow's own extraction. The scan enable tree is ``dont_touch``, so the flow
would not have repaired a miss there.

Change
------

Mode ``shift`` keeps ``test_mode`` at 1 and drops the case analysis on
``scan_en``. The tester's protocol is written in the Integration notes,
section Resets and test: ``scan_en`` changes only between 10 ns and 30 ns
after a rising edge at the ``clk`` and ``pclk`` pins, which run in phase at
40 ns. ``constraints/shift.sdc`` sets these as the minimum and maximum input
delay of ``scan_en`` against both clocks, counted from the pins, in place of
the functional tenth of the period. Both sign-off configurations give
``scan_en`` in ``shift`` the budget ``input_ns = [10.0, 30.0]`` against the
pin, and keep ``input_pct = [0.0, 10.0]`` in ``func``. ``func.sdc``,
``rag_guard.sdc`` and everything else that synthesis and the layout flow
read are unchanged, so the release 2.0 database stays as built.

Run
---

``signoff run signoff/rag_guard.toml -j 6 --only timing,crossings`` on the
release 2.0 database (the DEF of run 14e, md5
``33a25b66cf8ed4ef55ea657ef32b8372``). The first run failed crossings only::

   FAIL  crossings    10 of 11 items passed, 52 s
           fail unlisted/shift: 2047 crossings with no [[crossing]] entry: presetn (asynchronous) to
           u_apb_core_reset.sync_first (clk), presetn (asynchronous) to u_apb_reset.sync_second (pclk),
           rst_n (asynchronous) to u_apb.u_core_sync.sync_first[2] (pclk) and 1 more.

With ``scan_en`` free the crossing search now covers mode ``shift`` (as a
capture, with ``scan_en`` at 0), and there ``test_mode`` passes ``rst_n``
to 1,998 ``clk`` registers and one ``pclk`` register, and ``presetn`` to 48,
around the reset synchronizers. This is the bypass that the Specification,
section Scan, asks for, and the tester holds both resets high in that mode.
The configurations list it as scheme ``other`` for ``shift`` with that
reason. The run with the entry, recorded into runs/signoff.csv::

   PASS  crossings    12 of 12 items passed, 45 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  constrained  19 of 19 items passed, 863 s
   PASS  clocks       16 of 16 items passed, 863 s
   PASS  exceptions   3 of 3 items passed, 863 s
   PASS  sdc          21 of 21 items passed, 864 s
   figures: period_ns=6.45 setup_slack_ns=0.32837 hold_slack_ns=0.029447 timed_endpoints=91970 exceptions=11 excepted_endpoints=39216 max_delays_ns=46.45
   SIGNOFF PARTIAL rag_guard (not signed off): 9 passed; not applicable: record; not run: lock, design, ...

Parasitics, electrical and corners passed as well.

Results
-------

The paths from ``scan_en`` end at the SCE pins of all 17,242 flip-flops and
145 clock gates. Their worst slacks, from the timing sessions of the run:

=================== ========== ========== ====================================
Corner              Setup      Hold       Worst setup endpoint
=================== ========== ========== ====================================
slow_1p08V_125C     +7.135 ns  +8.481 ns  ``spare_strip33_flop0/SCE``
typ_1p20V_25C       +8.099 ns  +8.988 ns  ``spare_strip33_flop0/SCE``
fast_1p32V_m40C     +8.547 ns  +9.269 ns  ``u_apb.u_held_gate.u_cell/SCE``
=================== ========== ========== ====================================

The worst hold is at ``spare_strip15_flop0/SCE``, the latest clock leaf, at
every corner. ``scan_en`` has a delay against each clock, so at each SCE pin
the launch by its own clock is timed in full, and the launch by the other
clock falls under the ``clk`` to ``pclk`` bounds, which ignore the clock
latency. The worst setup at the slow and typical corners is such a bounded
path. A session of the same SDC and extraction split them by clock:

=================== ============ ============ ================ ================
Corner              clk to clk   pclk to pclk clk to pclk,     pclk to clk,
                    setup        setup        bounded          bounded
=================== ============ ============ ================ ================
slow_1p08V_125C     +8.375 ns    +7.574 ns    +7.896 ns        +7.135 ns
typ_1p20V_25C       +8.868 ns    +8.184 ns    +8.615 ns        +8.099 ns
fast_1p32V_m40C     +9.156 ns    +8.547 ns    +9.035 ns        +8.654 ns
=================== ============ ============ ================ ================

Against the run of the same database before the change:

================================ ======================== ========================
Figure                           Before                   After
================================ ======================== ========================
scan_en paths                    not timed                setup +7.135 ns,
                                                          hold +8.481 ns (slow)
shift setup, slow / typ / fast   +27.034 / +28.052 /      +7.135 / +8.099 /
                                 +28.599 ns               +8.547 ns
shift hold, slow / typ / fast    +0.114 / +0.068 /        +0.114 / +0.068 /
                                 +0.029 ns                +0.029 ns
exceptions                       12                       11
timed endpoints                  74,583                   91,970
excepted endpoints               4,442                    39,216
crossings in shift               not searched             2,047, listed
================================ ======================== ========================

The excepted endpoints grow by the SCE pins, each reached by the other
clock's launch under the ``clk`` to ``pclk`` bounds. The worst hold in
``shift`` is still the scan path of ``func``. Hold at the SCE pins would
fail only for a change of ``scan_en`` earlier than about 1.6 ns after the
edge at the slow corner, and setup for one later than about 37 ns, so the
tree meets the protocol with margin and nothing is added to signoff/pending.

Budget from the mean arrival (run 18b)
--------------------------------------

The whole sign-off of release 2.1 then failed its lock check::

   FAIL  lock         2 of 3 items passed, 0 s
           fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/rag_guard_monitor.toml

A budget counted from the pins may only be set in the locked limits, so
both configurations now give ``scan_en`` in ``shift`` ``input_ns = [7.5,
30.0]`` from the mean clock arrival, like every other port, and
``constraints/shift.sdc`` sets the same delays from the mean arrival. The
minimum stays below the protocol's 10 ns at the pins for up to 2.5 ns of
insertion delay (2.07 ns at the slow corner, 0.97 ns at the fast one), and
the maximum of 30 ns from the mean arrival is later than 30 ns at the pins,
so both bounds are at least as hard as the protocol. ``signoff run
signoff/rag_guard_monitor.toml --only lock,sdc,slack,constrained,crossings``
on release 2.1's database (run 18b)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    12 of 12 items passed, 49 s
   PASS  slack        39 of 39 items passed, 149 s
   PASS  constrained  19 of 19 items passed, 904 s
   PASS  sdc          21 of 21 items passed, 905 s
   figures: period_ns=6.45 setup_slack_ns=0.32838 hold_slack_ns=0.029447 timed_endpoints=91974

The worst setup of mode ``shift``, a ``scan_en`` path, is +5.722, +7.172 and
+8.017 ns at the slow, typical and fast corners. The hold at the scan enable
pins was not reported apart from the rest of the mode, whose worst hold is
still the scan path's +0.029 ns at the fast corner. From run 18a's figures
it falls by the insertion delay less 2.5 ns, to about +8.05 ns (slow) and
+7.74 ns (fast); these two are estimates.

Hand-off constraints
--------------------

The view check listed ``u_apb.u_core_sync.sync_first[2]$_DFF_PP0_/D`` as
unconstrained in the shift SDC, beside ``apb_addr[1:0]`` and the first
stages of the two reset synchronizers in both modes. In mode ``shift`` the
core reset's crossing to ``pclk`` takes ``rst_n`` straight from the port
through the bypass of ``u_core_reset``, so that pin has ``rst_n`` as its only
start point, as the reset synchronizers' first stages do in every mode.
``rst_n`` has no input delay, and only its ``set_max_delay`` bounds the
path (37.78 ns of slack at the slow corner). The written SDC kept that bound.
The figure came from ``check_setup -unconstrained_endpoints``, which lists
an endpoint that only an unclocked start point reaches, and from input
ports that drive nothing. The flow check already counts both as timed.

``flow/handoff/sdc_figures.tcl`` now drops such input ports and every pin
that a path with a required time reaches, and ``check_sdc.tcl`` fails on any
endpoint that remains. ``make handoff`` on the release 2.0 database then
lists none in either mode. The functional SDC is byte for byte the one that
the previous hand-off of release 2.0 wrote. The shift SDC differs only in
the four input delays of ``scan_en`` and the case analysis that it drops,
and its header names the ports that count from the clock pins::

   command set_input_delay 2276
   slack max slow_1p08V_125C 7.1353
   slack min fast_1p32V_m40C 0.0293
   PASS  .../build/handoff/hold/work/rag_guard_shift.sdc stands alone and reads back with the same constraints

``make handoff-bad`` reads back the functional SDC without the bound on
the reset ports (tests/cases/bad_handoff_sdc.sed)::

   FAIL  unconstrained endpoint u_apb_core_reset.sync_first$_DFF_P_/D
   FAIL  unconstrained endpoint u_core_reset.sync_first$_DFF_P_/D
   the hand-off checks fail on the views with known faults, as they must

Not run
-------

Release 2.1's database was not built in this folder, so its configuration
got the same entries without a run. The other sign-off groups, the scan
shift simulation and any simulation of a capture cycle were not run, and no
skew of the chip between its pins and the block's was known.
