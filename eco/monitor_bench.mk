# testbench of release 2.1, on the patched copy
MONITOR_DESIGN = $(MONITOR_SRC)/design.json
MONITOR_BENCH_DIR = $(MONITOR_DIR)/bench
MONITOR_CHECKS = build/checks/monitor

# read from the patched design.json once the patches are applied
MONITOR_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MONITOR_DESIGN)"))["files"]))')
MONITOR_BENCH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MONITOR_DESIGN)"))["bench"]["files"]))')
MONITOR_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join("\"%s\"" % run for run in json.load(open("$(MONITOR_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: monitor-bench monitor-bench-runs monitor-bench-runs-bad-caught monitor-function

# every run, or BENCH_RUN="+test=monitor_ctrl"
monitor-bench: $(MONITOR_STAMP)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(MONITOR_BENCH_DIR) BENCH_RTL="$(MONITOR_BENCH_RTL)" \
	    BENCH_SOURCES="$(MONITOR_BENCH_SOURCES)" BENCH_RUNS='$(MONITOR_BENCH_RUNS)'

# the runs of the patched design.json: the committed list, in which every
# run of release 1.1 still leads a run
MONITOR_BENCH_RUNS_LIST = eco/monitor/bench_runs.txt

monitor-bench-runs: $(MONITOR_STAMP)
	tclsh checks/bench_runs.tcl $(MONITOR_DESIGN) $(MONITOR_BENCH_RUNS_LIST) checks/bench_runs.txt

monitor-bench-runs-bad-caught: $(MONITOR_STAMP)
	mkdir -p $(MONITOR_CHECKS)
	sed -f tests/cases/monitor_bench_runs_dropped.sed $(MONITOR_DESIGN) > $(MONITOR_CHECKS)/design_dropped.json
	! cmp -s $(MONITOR_DESIGN) $(MONITOR_CHECKS)/design_dropped.json
	! tclsh checks/bench_runs.tcl $(MONITOR_CHECKS)/design_dropped.json $(MONITOR_BENCH_RUNS_LIST) checks/bench_runs.txt \
	    > $(MONITOR_CHECKS)/bench_runs_bad.log
	cat $(MONITOR_CHECKS)/bench_runs_bad.log
	grep -q "^FAIL bench runs: '+test=fragments' of checks/bench_runs.txt is kept by no run" $(MONITOR_CHECKS)/bench_runs_bad.log
	@echo "the bench runs check of release 2.1 fails on tests/cases/monitor_bench_runs_dropped.sed, as it must"

# lock, bench, coverage and mutants of release 2.1; the configuration's
# corners name the updated kit's extraction rules
MONITOR_CONFIG = signoff/rag_guard_monitor.toml
MONITOR_FUNCTION_THREADS = 4

monitor-function: $(MONITOR_STAMP) $(KIT_FILES)
	signoff run $(MONITOR_CONFIG) -j $(MONITOR_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/monitor_function
