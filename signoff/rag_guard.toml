include = ["signoff/rag_guard.limits.toml", "signoff/supply_feed.toml"]
design = "design.json"
patience = 3

# the layout judged: "hold" is the routed design after the hold fix on the
# sign-off extraction (the head's database), "base" the flow's own result
[vars]
variant = "hold"

[files]
synth = "build/synth/rag_guard.v"
def = "build/flow/results/ihp-sg13g2/rag_guard/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/rag_guard/$variant/6_final.gds"

# updated kit from eco/kit_update.tcl (make kit); the cells' layouts and
# netlists are unchanged, so the kit's GDS and SPICE views still serve
[platform]
lef = ["build/kit/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit/rcx_patterns.rules"

# release 2.1's database, built from its own commit by make release-build-2.1
[frozen]
start = "build/release/2.1/build/flow/results/ihp-sg13g2/rag_guard/monitor/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a drop-in for release 2.1's slot in the chip top, so its ports, pin shapes and order, and outline are those of release 2.1; its placement is new"

# workload power of release 2.1's final database at 5.714 ns on the same run
# and corner (run 20a), under the locked ceiling
[[goal]]
figure = "power_mw"
max = 84.53

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# the kit's views: the flow platform's copies give DOUT a capacitance limit that no cell meets
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# the kit's views: the flow platform's copies give DOUT a capacitance limit that no cell meets
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
# the kit's views: the flow platform's copies give DOUT a capacitance limit that no cell meets
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the scan ports are tied off in the RTL"

[decks]
extra_rules = false

# budgets of the shift mode; the functional ones are the locked limits
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "vd_*"
modes = ["shift"]
output_ns = [0.0, 2.9]
load_ff = 40

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]
load_ff = 20

# the tester's scan enable protocol in shift mode (10 to 30 ns after the
# edge at the pins), from the mean clock arrival with 2.5 ns for insertion
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [7.5, 30.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"

# the specification ignores address bits 1:0 (word accesses only)
[[allow]]
what = "unread_input"
names = ["apb_addr"]
reason = "APB addresses are word addresses, and bits 1:0 are ignored by the specification"

# clock domain crossings: every one goes through the APB request/acknowledge handshake or a reset synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.idle", "u_apb.request"]
reason = "the handshake's request (pclk to clk), acknowledge and idle flag (clk to pclk) each pass a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in shift mode test_mode passes both reset ports straight to the registers, and the tester holds them inactive while the chains shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.sync_first"]
reason = "rst_n is an outside pin; assertion and release are both synchronized into clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.sync_first", "u_apb_reset.sync_second"]
reason = "presetn is an outside pin; it asserts the APB slave's reset at once and is released through two pclk stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_core_reset.sync_first"]
reason = "presetn also resets the core half of the crossing, synchronized into clk for assertion and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.sync_second"]
reason = "the synchronized core reset is also passed to pclk as the core-in-reset flag, through the acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_write", "u_apb.held_wdata"]
reason = "address, direction and write data are held in pclk while the request is up, and clk takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata", "u_apb.core_error"]
reason = "read data and error are held in clk while the acknowledge is up, and pclk takes them only after the synchronized acknowledge"

# hand-made faults of the monitor logic
[[fault]]
# the verdict gate removed
patch = "tests/cases/fault_monitor_gate_removed.patch"
fails = "bench:run/test=ra_policy,raflags,monitor_verdicts"

[[fault]]
# the monitor bit without its core reset
patch = "tests/cases/fault_monitor_reset_lost.patch"
fails = "bench:run/test=core_reset,monitor_core_reset"

[[fault]]
# CTRL read back without bit 1
patch = "tests/cases/fault_monitor_readback_bit1.patch"
fails = "bench:run/test=tables,raflags_tables,monitor_ctrl"

[[fault]]
# ID revision field 1
patch = "tests/cases/fault_monitor_revision_1.patch"
fails = "bench:run/test=tables,raflags_tables,monitor_ctrl"

[[fault]]
# the gate using the monitor bit three cycles late, which the bench misses at
# 5.714 ns (listed in tb/pending)
patch = "tests/cases/fault_monitor_late.patch"
fails = "bench"

[[fault]]
# the same fault against release 2.1's RTL in the lockstep
name = "fault_monitor_late_lockstep"
patch = "tests/cases/fault_monitor_late.patch"
command = "make lockstep"
says = "LOCKSTEP FAIL"

[[fault]]
# the gate also turning holds into passes
patch = "tests/cases/fault_monitor_gate_clears_holds.patch"
fails = "bench:run/test=ra_policy,raflags,monitor_verdicts"
