# Release 2.1: monitor mode by a metal-only ECO on the release 2.0 database.
# The RTL, model, testbench, design.json and interface changes are patches
# applied to a copy under build/monitor/src; the head's sources stay
# release 2.0's.
monitor_default_goal := $(.DEFAULT_GOAL)

MONITOR_DIR = build/monitor
MONITOR_SRC = $(MONITOR_DIR)/src
MONITOR_PATCHES = $(sort $(wildcard eco/monitor/*.patch))
MONITOR_STAMP = $(MONITOR_SRC)/.patched
MONITOR_RTL = $(addprefix $(MONITOR_SRC)/,$(RTL_FILES))

.PHONY: monitor-src

monitor-src: $(MONITOR_STAMP)

$(MONITOR_STAMP): $(MONITOR_PATCHES) $(RTL_FILES) $(wildcard model/* tb/*) design.json doc/interface.rst
	rm -rf $(MONITOR_SRC)
	mkdir -p $(MONITOR_SRC)/doc
	cp -r rtl model tb design.json $(MONITOR_SRC)/
	cp doc/interface.rst $(MONITOR_SRC)/doc/
	for patch in $(MONITOR_PATCHES); do \
	    patch -d $(MONITOR_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(MONITOR_RTL): $(MONITOR_STAMP)

include eco/monitor_bench.mk

.DEFAULT_GOAL := $(monitor_default_goal)
