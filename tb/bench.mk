# testbench, built with Verilator into build/bench/

BENCH_DIR = build/bench
BENCH_TOP = rag_guard_tb
BENCH_SOURCES = model/rag_model.sv tb/rag_packet_pkg.sv tb/rag_bench_if.sv tb/rag_bench_pkg.sv \
                tb/rag_guard_tests.sv tb/rag_guard_tb.sv
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD_NS = 5.714
BENCH_JOBS = 4

# models of the macros and of the clock gate cell
# The two-port macro takes its own model around the kit's core, because the
# kit's is ideal and hides a read and a write of one address at one edge.
SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TWO_PORT_MODEL = tb/RM_IHPSG13_2P_256x32_c2_bm_bist.v
BENCH_MODELS = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(TWO_PORT_MODEL) \
               $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
               $(CELL_MODEL_DIR)/sg13g2_udp.v

# one line per run, as the sign-off configuration lists them
BENCH_RUNS = "+test=workload" "+test=ra_policy" "+test=dhcp" "+test=chains" "+test=options" "+test=fragments" \
             "+test=pending" "+test=tables" "+test=counters" "+test=core_reset" "+test=apb_reset" "+test=random +seed=7"

BENCH_BINARY = $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build bench-run bench-fourstate bench-bad

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL) $(TWO_PORT_MODEL) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# every run, or BENCH_RUN="+test=pending"
bench: $(BENCH_BINARY)
	tb/run_bench.sh $(BENCH_BINARY) $(BENCH_DIR)/logs $(BENCH_PERIOD_NS) $(if $(BENCH_RUN),"$(BENCH_RUN)",$(BENCH_RUNS))

# the same runs in the four-state simulator; its command comes from the tools include
bench-fourstate:
	@test -n "$(FOURSTATE_SIM)" || (echo "FOURSTATE_SIM is not set; include tools/bench_sim.mk"; exit 1)
	mkdir -p $(BENCH_DIR)/fourstate
	printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/fourstate/files.f
	tb/run_bench.sh "$(FOURSTATE_SIM) -f $(BENCH_DIR)/fourstate/files.f +define+FUNCTIONAL $(FOURSTATE_FLAGS) --top $(BENCH_TOP)" \
	  $(BENCH_DIR)/fourstate/logs $(BENCH_PERIOD_NS) $(if $(BENCH_RUN),"$(BENCH_RUN)",$(BENCH_RUNS))

# bad input: the counter memory reads at every edge, so port a meets port b's
# writes, which only the two-port model can see
BENCH_BAD_DIR = $(BENCH_DIR)/bad
BENCH_BAD_RTL = $(subst rtl/rag_counters.v,$(BENCH_BAD_DIR)/rag_counters.v,$(BENCH_RTL))

bench-bad:
	mkdir -p $(BENCH_BAD_DIR)
	sed "s/(s15_rd_men)/(1'b1)/" rtl/rag_counters.v > $(BENCH_BAD_DIR)/rag_counters.v
	! cmp -s rtl/rag_counters.v $(BENCH_BAD_DIR)/rag_counters.v
	! $(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH_BAD_DIR) BENCH_RTL="$(BENCH_BAD_RTL)" > $(BENCH_BAD_DIR)/bench.log 2>&1
	grep "runs failed" $(BENCH_BAD_DIR)/bench.log
	grep -l "both ports on address" $(BENCH_BAD_DIR)/logs/*.log
	@echo "the bench fails with a counter read enable held high, as it must"


# bad input: the way-0 valid bit of fragment set 138 read inverted, the
# survivor of an earlier mutant run that the fragments run now catches
BENCH_VALID_BAD_DIR = $(BENCH_DIR)/valid_bad
BENCH_VALID_BAD_RTL = $(subst rtl/rag_fragtrack.v,$(BENCH_VALID_BAD_DIR)/rag_fragtrack.v,$(BENCH_RTL))

.PHONY: bench-valid-bad

bench-valid-bad:
	mkdir -p $(BENCH_VALID_BAD_DIR)
	sed 's/= valid0;/= valid0 ^ (group == 8 ? 16'"'"'h0400 : 16'"'"'h0000);/' rtl/rag_fragtrack.v > $(BENCH_VALID_BAD_DIR)/rag_fragtrack.v
	! cmp -s rtl/rag_fragtrack.v $(BENCH_VALID_BAD_DIR)/rag_fragtrack.v
	! $(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH_VALID_BAD_DIR) BENCH_RTL="$(BENCH_VALID_BAD_RTL)" \
	    BENCH_RUN="+test=fragments" > $(BENCH_VALID_BAD_DIR)/bench.log 2>&1
	grep "1 runs failed" $(BENCH_VALID_BAD_DIR)/bench.log
	@echo "the bench fails with set 138's way-0 valid bit inverted, as it must"
