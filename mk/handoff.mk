# Hand-off views of both levels for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF := HANDOFF_THREADS=$(HANDOFF_THREADS) tclsh scripts/handoff.tcl

.PHONY: handoff handoff-tile handoff-top selftest-handoff selftest-handoff-views

handoff: handoff-tile handoff-top

# The SPEF and effective SDC are copied from each level's sign-off run on
# the final layout (make signoff, build/signoff/LEVEL), which must exist:
# scripts/handoff.tcl stops unless that run read exactly these layout and
# constraint files, so the run is not made again here
handoff-tile: gds-tile tile-views
	$(HANDOFF) sce_tile $(HANDOFF_DIR)/sce_tile

handoff-top: gds-top
	$(HANDOFF) sce $(HANDOFF_DIR)/sce

# Self-test: a sign-off run whose recorded layout is another one (an empty
# file's digest) must stop the tile's views
selftest-handoff: gds-tile
	mkdir -p $(HANDOFF_DIR)
	! HANDOFF_SIGNOFF=tests/cases/handoff $(HANDOFF) sce_tile $(HANDOFF_DIR)/selftest > $(HANDOFF_DIR)/selftest.log 2>&1
	grep "is not the file that the sign-off run in tests/cases/handoff/sce_tile read" $(HANDOFF_DIR)/selftest.log

# The hand-off join must stop when its plain measurement of a check is not
# the model's own value, keep a clock arc that moves 0.3 ps with the input
# slew and stop on one that moves 1.0 ps. It reads the flow join's cases,
# with the clock pin put into each measurement line.
HANDOFF_VIEW_CASES := tests/cases/view_slew_tables
HANDOFF_VIEW_TEST := $(HANDOFF_DIR)/selftest_views

selftest-handoff-views:
	mkdir -p $(HANDOFF_VIEW_TEST)
	for name in plain_0 plain_80 plain_80_off derated_0 derated_80; do \
	    sed 's/^d\t/d\tclk\t/' $(HANDOFF_VIEW_CASES)/$$name.tsv > $(HANDOFF_VIEW_TEST)/$$name.tsv || exit 1; \
	done
	python3 scripts/handoff_slew_tables.py --out $(HANDOFF_VIEW_TEST)/good.lib --slews 0 80 \
	    --models $(HANDOFF_VIEW_CASES)/model_0.lib $(HANDOFF_VIEW_CASES)/model_80.lib \
	    --plain-checks $(HANDOFF_VIEW_TEST)/plain_0.tsv $(HANDOFF_VIEW_TEST)/plain_80.tsv \
	    --derated-checks $(HANDOFF_VIEW_TEST)/derated_0.tsv $(HANDOFF_VIEW_TEST)/derated_80.tsv \
	    --max-transition 80
	grep -q 'values("110.00000, 131.00000")' $(HANDOFF_VIEW_TEST)/good.lib
	grep -q 'max_transition : 80.00000' $(HANDOFF_VIEW_TEST)/good.lib
	grep -q 'cell_rise(delay_slew_load)' $(HANDOFF_VIEW_TEST)/good.lib
	! python3 scripts/handoff_slew_tables.py --out $(HANDOFF_VIEW_TEST)/bad.lib --slews 0 80 \
	    --models $(HANDOFF_VIEW_CASES)/model_0.lib $(HANDOFF_VIEW_CASES)/model_80.lib \
	    --plain-checks $(HANDOFF_VIEW_TEST)/plain_0.tsv $(HANDOFF_VIEW_TEST)/plain_80_off.tsv \
	    --derated-checks $(HANDOFF_VIEW_TEST)/derated_0.tsv $(HANDOFF_VIEW_TEST)/derated_80.tsv \
	    --max-transition 80 > $(HANDOFF_VIEW_TEST)/bad.log 2>&1
	grep "d: setup_rising rise_constraint to clk at slew 80: model 120.000, measured 122.000" $(HANDOFF_VIEW_TEST)/bad.log
	python3 scripts/handoff_slew_tables.py --out $(HANDOFF_VIEW_TEST)/clock.lib --slews 0 80 \
	    --models $(HANDOFF_VIEW_CASES)/model_clock_0.lib $(HANDOFF_VIEW_CASES)/model_clock_80.lib \
	    --plain-checks $(HANDOFF_VIEW_TEST)/plain_0.tsv $(HANDOFF_VIEW_TEST)/plain_80.tsv \
	    --derated-checks $(HANDOFF_VIEW_TEST)/derated_0.tsv $(HANDOFF_VIEW_TEST)/derated_80.tsv \
	    --max-transition 80
	grep -q 'values("50.00000,60.00000")' $(HANDOFF_VIEW_TEST)/clock.lib
	! python3 scripts/handoff_slew_tables.py --out $(HANDOFF_VIEW_TEST)/clock_bad.lib --slews 0 80 \
	    --models $(HANDOFF_VIEW_CASES)/model_clock_0.lib $(HANDOFF_VIEW_CASES)/model_clock_80_off.lib \
	    --plain-checks $(HANDOFF_VIEW_TEST)/plain_0.tsv $(HANDOFF_VIEW_TEST)/plain_80.tsv \
	    --derated-checks $(HANDOFF_VIEW_TEST)/derated_0.tsv $(HANDOFF_VIEW_TEST)/derated_80.tsv \
	    --max-transition 80 > $(HANDOFF_VIEW_TEST)/clock_bad.log 2>&1
	grep "cell_rise (cell_rise(template_1) {) of a rising_edge arc changes by 1.000" $(HANDOFF_VIEW_TEST)/clock_bad.log
	# Clock tree paths: the join writes the whole latency of the report in
	# place of the model's network part (200 + 150 inside = 350 ps), stops
	# where the report's network part is not the model's (201 against 200),
	# and stops on a model with clock tree paths and no report
	python3 scripts/handoff_slew_tables.py --out $(HANDOFF_VIEW_TEST)/tree.lib --slews 0 80 \
	    --models $(HANDOFF_VIEW_CASES)/model_tree_0.lib $(HANDOFF_VIEW_CASES)/model_tree_80.lib \
	    --plain-checks $(HANDOFF_VIEW_TEST)/plain_0.tsv $(HANDOFF_VIEW_TEST)/plain_80.tsv \
	    --derated-checks $(HANDOFF_VIEW_TEST)/derated_0.tsv $(HANDOFF_VIEW_TEST)/derated_80.tsv \
	    --max-transition 80 --clock-latency $(HANDOFF_VIEW_CASES)/latency_tree.txt
	grep -q 'values("350.00000")' $(HANDOFF_VIEW_TEST)/tree.lib
	grep -q 'values("370.00000")' $(HANDOFF_VIEW_TEST)/tree.lib
	grep -q 'values("300.00000")' $(HANDOFF_VIEW_TEST)/tree.lib
	! grep -q 'values("200.00000")' $(HANDOFF_VIEW_TEST)/tree.lib
	! python3 scripts/handoff_slew_tables.py --out $(HANDOFF_VIEW_TEST)/tree_bad.lib --slews 0 80 \
	    --models $(HANDOFF_VIEW_CASES)/model_tree_0.lib $(HANDOFF_VIEW_CASES)/model_tree_80.lib \
	    --plain-checks $(HANDOFF_VIEW_TEST)/plain_0.tsv $(HANDOFF_VIEW_TEST)/plain_80.tsv \
	    --derated-checks $(HANDOFF_VIEW_TEST)/derated_0.tsv $(HANDOFF_VIEW_TEST)/derated_80.tsv \
	    --max-transition 80 --clock-latency $(HANDOFF_VIEW_CASES)/latency_tree_off.txt > $(HANDOFF_VIEW_TEST)/tree_bad.log 2>&1
	grep "clk: max_clock_tree_path rise to rise: model 200.000, network latency in the report 201.000" $(HANDOFF_VIEW_TEST)/tree_bad.log
	! python3 scripts/handoff_slew_tables.py --out $(HANDOFF_VIEW_TEST)/tree_none.lib --slews 0 80 \
	    --models $(HANDOFF_VIEW_CASES)/model_tree_0.lib $(HANDOFF_VIEW_CASES)/model_tree_80.lib \
	    --plain-checks $(HANDOFF_VIEW_TEST)/plain_0.tsv $(HANDOFF_VIEW_TEST)/plain_80.tsv \
	    --derated-checks $(HANDOFF_VIEW_TEST)/derated_0.tsv $(HANDOFF_VIEW_TEST)/derated_80.tsv \
	    --max-transition 80 > $(HANDOFF_VIEW_TEST)/tree_none.log 2>&1
	grep "clk: min_clock_tree_path rise to rise has no clock latency report here" $(HANDOFF_VIEW_TEST)/tree_none.log
