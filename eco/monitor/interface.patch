--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -276,6 +276,24 @@
 
 A non-first fragment that takes a recorded drop carries the recorded reason.
 
+Monitor mode
+~~~~~~~~~~~~
+
+Release 2.1 adds CTRL bit 1, ``monitor``, for a log-only trial of a policy.
+While it is 1, a verdict that would leave as drop leaves as pass
+(``vd_verdict`` = 0) with the drop's reason code in ``vd_reason``. Hold
+verdicts, their tags and resume offsets, ``vd_valid``, ``vd_handle`` and
+every other output are unchanged. Only the verdict port is affected: the drop
+counters count, and fragment records, pending entries and lookups behave,
+exactly as with ``monitor`` at 0. Turning ``monitor`` off therefore enforces
+at once, and the counters of a monitored period show what enforcement would
+have dropped.
+
+Each verdict takes the value of ``monitor`` in the cycle in which it is
+loaded into the output register, that is, at the edge at which it appears on
+``vd_*``. A non-first fragment whose first fragment was recorded as a drop
+while ``monitor`` was 1 is dropped once ``monitor`` is 0.
+
 RA flag policy
 ~~~~~~~~~~~~~~
 
@@ -368,7 +386,7 @@
 0x0000   ID        RO     —      ``0x5241_4700 + 16 x revision + OPTION_SLOTS``; revision
                                  (bits 7:4) is 0 in release 1.0, 1 in releases 1.1 and
                                  2.0, and 2 in release 2.1
-0x0004   CTRL      RW     0      [0] enable
+0x0004   CTRL      RW     0      [0] enable, [1] monitor (release 2.1)
 0x0008   CMD       WO     —      [0] clear tables, [1] clear counters; reads 0
 0x000C   STATUS    RO     0      [0] table clear running, [14:8] pending entries in use
 0x0010   AGE       RW     4096   [15:0] ageing tick period in ``clk`` cycles
@@ -381,11 +399,35 @@
 0x8000   PREFIX    RW     kept   5 banks x 256 rows x 2 halves: 0x8000 + 0x800 x bank + 8 x row + 4 x half
 ======== ========= ====== ====== =================================================================
 
-Release 2.1 adds CTRL bit 1, ``monitor``, a log-only mode in which drops
-leave as passes with their reason codes. Its description, and the timing of a
-CTRL write for each bit, stand in this document's release 2.1 version, which
-``make monitor-src`` writes from the patch in eco/monitor/ to
-build/monitor/src/doc/interface.rst.
+Changing CTRL
+~~~~~~~~~~~~~
+
+The two CTRL bits are read at different stages: ``enable`` where the policy
+decides (stage S7, 9 cycles before the verdict leaves) and ``monitor`` where
+the verdict leaves (stage S16). A CTRL write reaches the register at one
+``clk`` edge, and its acknowledge crosses back to ``pclk`` through two
+stages, so the edge cannot be seen at the ports. Let *A* be the ``pclk``
+edge that drives ``apb_ready`` high for the write, one ``pclk`` period
+before the edge that completes it. The register takes the new value at a
+``clk`` edge between 46.45 ns and 66.45 ns (7.2 to 10.3 ``clk`` periods)
+before *A*, by the phase of the clocks. For each bit, verdicts leaving in the
+range below may show the old or the new setting, and the order within the
+range is free. Outside it the setting is fixed:
+
+======== ============================================== ===============================================
+Bit      Old setting                                    New setting
+======== ============================================== ===============================================
+monitor  verdicts leaving more than 11 ``clk`` periods  verdicts leaving from 6 ``clk`` periods before
+         before *A*                                     *A* on
+enable   verdicts leaving more than 2 ``clk`` periods   verdicts leaving from 3 ``clk`` periods after
+         before *A*                                     *A* on
+======== ============================================== ===============================================
+
+Software changes one bit per write. From reset a trial sets ``monitor``,
+then ``enable``, and enforcement starts by clearing ``monitor``. A write that
+changes both bits gives the windows between S7 and S16 a verdict of neither
+setting: from ``monitor`` alone to ``enable`` alone, the nine windows past S7
+but not yet at S16 leave as DISABLED drops.
 
 Half 0 holds bits 31:0 of a 64-bit word and half 1 bits 63:32. Any other
 address, and a write to ID, STATUS or COUNTER, completes with ``apb_slverr``
@@ -526,5 +568,10 @@
 waits and then completes normally. ``presetn`` changes nothing else in the
 core: registers, tables, counters and traffic are untouched.
 
+In a monitored trial a core reset alone clears CTRL, ``monitor`` with
+``enable``, so the guard returns to its reset state and fails closed: guarded
+packets leave as DISABLED drops until software writes CTRL again. An APB
+reset alone leaves CTRL as it was, and the trial goes on.
+
 In ``test_mode`` the reset synchronizers are bypassed and every SRAM is
 disabled.
