# Flat timing of sce with its eight tiles, from both levels' signoff runs

FLAT_TOP ?= build/signoff/sce
FLAT_TILE ?= build/signoff/sce_tile
FLAT_DIR ?= build/flat
FLAT_STA := timeout 3600 sta -no_init -no_splash -exit -threads 2
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS = FLAT_TOP=$(FLAT_TOP) FLAT_TILE=$(FLAT_TILE)

.PHONY: flat-timing flat-timing-selftest

# Every session runs even when one fails, so that the summary is whole. A
# session that stops without writing its figures counts as a failure.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@for session in $(FLAT_SESSIONS); do \
	    echo "flat timing $$session"; \
	    rm -f $(FLAT_DIR)/$$session.figures; \
	    FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} $(FLAT_INPUTS) FLAT_DIR=$(FLAT_DIR) \
	        $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$$session.log 2>&1; \
	    status=$$?; \
	    if [ -s $(FLAT_DIR)/$$session.figures ]; then cat $(FLAT_DIR)/$$session.figures >> $(FLAT_DIR)/summary.txt; fi; \
	    if [ ! -s $(FLAT_DIR)/$$session.figures ] || { [ $$status -ne 0 ] && ! grep -q FAIL $(FLAT_DIR)/$$session.figures; }; then \
	        echo "$$session stopped with exit $$status FAIL $$(grep -m1 '^Error' $(FLAT_DIR)/$$session.log)" >> $(FLAT_DIR)/summary.txt; \
	    fi; \
	done
	@cat $(FLAT_DIR)/summary.txt
	@if grep -q FAIL $(FLAT_DIR)/summary.txt; then echo "FLAT TIMING FAIL"; exit 1; fi
	@echo "FLAT TIMING PASS"

# Self-test
# The script must fail on each bad input, and for the reason that the input
# was made for: a top without parasitics, a tile whose parasitics lost every
# 50th net, and core_clk at 500 ps. Each runs the functional mode at the slow
# corner on the same runs as flat-timing.
FLAT_CASES := tests/cases/flat_timing
FLAT_SELFTEST := $(FLAT_DIR)/selftest
FLAT_CASE_SESSION = FLAT_MODE=func FLAT_CORNER=slow $(FLAT_STA) scripts/flat_timing.tcl

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)/no_spef/layout $(FLAT_SELFTEST)/lost_nets/layout $(FLAT_SELFTEST)/lost_nets/parasitics
	ln -s $(abspath $(FLAT_TOP))/layout/final.v $(FLAT_SELFTEST)/no_spef/layout/final.v
	! FLAT_TOP=$(FLAT_SELFTEST)/no_spef FLAT_TILE=$(FLAT_TILE) FLAT_DIR=$(FLAT_SELFTEST)/no_spef \
	    $(FLAT_CASE_SESSION) > $(FLAT_SELFTEST)/no_spef.log 2>&1
	grep "missing input $(FLAT_SELFTEST)/no_spef/parasitics/SS.spef" $(FLAT_SELFTEST)/no_spef.log
	ln -s $(abspath $(FLAT_TILE))/layout/final.v $(FLAT_SELFTEST)/lost_nets/layout/final.v
	awk -f $(FLAT_CASES)/drop_nets.awk $(FLAT_TILE)/parasitics/SS.spef > $(FLAT_SELFTEST)/lost_nets/parasitics/SS.spef
	! FLAT_TOP=$(FLAT_TOP) FLAT_TILE=$(FLAT_SELFTEST)/lost_nets FLAT_DIR=$(FLAT_SELFTEST)/lost_nets \
	    $(FLAT_CASE_SESSION) > $(FLAT_SELFTEST)/lost_nets.log 2>&1
	grep "drivers lack parasitics" $(FLAT_SELFTEST)/lost_nets.log
	! $(FLAT_INPUTS) FLAT_SDC=$(FLAT_CASES)/short_period.sdc FLAT_DIR=$(FLAT_SELFTEST)/short_period \
	    $(FLAT_CASE_SESSION) > $(FLAT_SELFTEST)/short_period.log 2>&1
	grep -E "setup_wns_[a-z]+_ps +-[0-9.]+ +>= 0 +FAIL" $(FLAT_SELFTEST)/short_period/func_slow.figures
	@echo "flat-timing-selftest: the script fails on every bad input"
