# Project checks that signoff does not make, and their self-test on bad inputs

PYTHON ?= python3
CHECK_DIR := build/checks
CHECK_OPENROAD := timeout 1800 openroad -no_init -no_splash -exit -threads 1

# Netlists and databases default to the final ones. Earlier stages can be
# checked with, for example, CHECK_NETLIST=synth or CHECK_DB=3_place.
CHECK_NETLIST ?= eco
CHECK_DB ?= eco
SIGNOFF_RUNS ?= build/signoff

.PHONY: checks check-reset-data check-four-state check-gated-flops check-slvt check-channels check-utilization check-power check-ir

checks: check-reset-data check-four-state check-gated-flops check-slvt check-channels check-utilization check-power check-ir

# No register takes a reset's assertion as data unless that reset clears it
# or the assertion passes a synchronizer, and no register with a reset of
# its own that a pin's fall leaves uncleared reads, at the next edge, state
# that the fall reaches (RTL, read by Yosys)
check-reset-data:
	$(PYTHON) scripts/reset_data.py --out $(CHECK_DIR)/reset_data

check-four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECK_DIR)/four_state

check-gated-flops:
	$(PYTHON) scripts/gated_flops.py --out $(CHECK_DIR)/gated_flops \
	    --tile build/flow/sce_tile/$(CHECK_NETLIST).v --top build/flow/sce/$(CHECK_NETLIST).v

check-slvt:
	$(PYTHON) scripts/slvt_share.py --out $(CHECK_DIR)/slvt_share \
	    --tile build/flow/sce_tile/$(CHECK_NETLIST).v --top build/flow/sce/$(CHECK_NETLIST).v

check-channels:
	mkdir -p $(CHECK_DIR)
	CHECK_TOP_DB=build/flow/sce/$(CHECK_DB).odb $(CHECK_OPENROAD) scripts/channels.tcl \
	    > $(CHECK_DIR)/channels.log 2>&1 || { tail -n 40 $(CHECK_DIR)/channels.log; exit 1; }
	grep -v "^\[" $(CHECK_DIR)/channels.log

check-utilization:
	mkdir -p $(CHECK_DIR)
	CHECK_TILE_DB=build/flow/sce_tile/$(CHECK_DB).odb $(CHECK_OPENROAD) scripts/tile_utilization.tcl \
	    > $(CHECK_DIR)/utilization.log 2>&1 || { tail -n 20 $(CHECK_DIR)/utilization.log; exit 1; }
	grep "^UTILIZATION" $(CHECK_DIR)/utilization.log

# Each needs the signoff runs of both levels: the full runs in sce and
# sce_tile, and the power runs on idle and two_tile beside them
check-power:
	$(PYTHON) scripts/power_ratios.py --runs $(SIGNOFF_RUNS)

check-ir:
	$(PYTHON) scripts/ir_split.py --tile $(SIGNOFF_RUNS)/sce_tile --top $(SIGNOFF_RUNS)/sce

# Self-test
# Each check must fail on its bad input in tests/cases, and for the reason
# that the input was made for. A crash or a missing tool does not count.
SELFTEST_DIR := $(CHECK_DIR)/selftest
CASES := tests/cases

.PHONY: checks-selftest selftest-vt-swap selftest-reset-data selftest-four-state selftest-gated-flops selftest-slvt selftest-channels selftest-utilization selftest-power selftest-ir selftest-floorplan selftest-views

checks-selftest: selftest-reset-data selftest-four-state selftest-gated-flops selftest-slvt selftest-channels selftest-utilization selftest-power selftest-ir selftest-floorplan selftest-views selftest-handoff-views
	@echo "checks-selftest: every check fails on its bad input"

# The threshold-voltage swaps of the routed top of commit ea7f982
# (eco/ea7f982/vt_swap.tcl) must refuse a master of another footprint, a
# wrong present master and unknown names. Outside the build and CI: no
# later layout uses them.
selftest-vt-swap:
	mkdir -p $(SELFTEST_DIR)
	$(CHECK_OPENROAD) $(CASES)/vt_swap/swaps.tcl > $(SELFTEST_DIR)/vt_swap.log 2>&1 \
	    || { grep "VT-SWAP" $(SELFTEST_DIR)/vt_swap.log; tail -n 5 $(SELFTEST_DIR)/vt_swap.log; exit 1; }
	grep -q "VT-SWAP CASE other_footprint: stop as expected" $(SELFTEST_DIR)/vt_swap.log
	grep "VT-SWAP CASES PASS" $(SELFTEST_DIR)/vt_swap.log

selftest-reset-data:
	mkdir -p $(SELFTEST_DIR)
	! $(PYTHON) scripts/reset_data.py --out $(SELFTEST_DIR)/reset_data_link \
	    --replace rtl/sce.sv=$(CASES)/reset_data/sce_link_unsynchronized.sv \
	    --replace rtl/sce_ingress.sv=$(CASES)/reset_data/sce_ingress_link_unsynchronized.sv \
	    > $(SELFTEST_DIR)/reset_data_link.log 2>&1
	grep -q "RESET-DATA FAIL u_ingress.in_packet takes fabric_link_reset_n as data" $(SELFTEST_DIR)/reset_data_link.log
	grep -h "RESET-DATA FAIL" $(SELFTEST_DIR)/reset_data_link.log | head -n 3
	! $(PYTHON) scripts/reset_data.py --out $(SELFTEST_DIR)/reset_data_read_side \
	    --replace rtl/sce.sv=$(CASES)/reset_data/sce_read_side_in_core_reset.sv \
	    --replace rtl/sce_egress.sv=$(CASES)/reset_data/sce_egress_read_side_in_core_reset.sv \
	    > $(SELFTEST_DIR)/reset_data_read_side.log 2>&1
	grep -q "RESET-DATA FAIL u_egress.out_valid reads u_egress.u_fifo.read_gray, which a fall of core_rst_n" \
	    $(SELFTEST_DIR)/reset_data_read_side.log
	grep -h "RESET-DATA FAIL u_egress.out_valid" $(SELFTEST_DIR)/reset_data_read_side.log

selftest-four-state:
	mkdir -p $(SELFTEST_DIR)
	! $(PYTHON) scripts/four_state.py --out $(SELFTEST_DIR)/four_state_closed \
	    --replace rtl/sce_tile_gate.sv=$(CASES)/four_state/sce_tile_gate_closed_in_reset.sv \
	    > $(SELFTEST_DIR)/four_state_closed.log 2>&1
	grep -q "FOUR-STATE FAIL tile_free\[7:0\] is x" $(SELFTEST_DIR)/four_state_closed.log
	! $(PYTHON) scripts/four_state.py --out $(SELFTEST_DIR)/four_state_hold \
	    --replace rtl/sce_tile_gate.sv=$(CASES)/four_state/sce_tile_gate_hold_not_reset.sv \
	    > $(SELFTEST_DIR)/four_state_hold.log 2>&1
	grep -q "FOUR-STATE FAIL tile_clk\[7:0\] is x" $(SELFTEST_DIR)/four_state_hold.log
	grep -h "^FAIL\|^PASS" $(SELFTEST_DIR)/four_state_closed.log $(SELFTEST_DIR)/four_state_hold.log

selftest-gated-flops:
	mkdir -p $(SELFTEST_DIR)
	! $(PYTHON) scripts/gated_flops.py --out $(SELFTEST_DIR)/gated_flops \
	    --tile $(CASES)/gated_flops/sce_tile.v --top $(CASES)/gated_flops/sce.v > $(SELFTEST_DIR)/gated_flops.log 2>&1
	grep "GATED FAIL 23.53%" $(SELFTEST_DIR)/gated_flops.log

selftest-slvt:
	mkdir -p $(SELFTEST_DIR)
	! $(PYTHON) scripts/slvt_share.py --out $(SELFTEST_DIR)/slvt_share \
	    --tile $(CASES)/slvt_share/sce_tile.v --top $(CASES)/slvt_share/sce.v > $(SELFTEST_DIR)/slvt_share.log 2>&1
	grep "SLVT FAIL above 25.0%: sce_tile 50.00%" $(SELFTEST_DIR)/slvt_share.log

selftest-channels:
	mkdir -p $(SELFTEST_DIR)
	! CHECK_TOP_DB=$(CASES)/channels/sce_wide_channel.def CHECK_TILE_LEF=$(CASES)/channels/sce_tile_outline.lef \
	    $(CHECK_OPENROAD) scripts/channels.tcl > $(SELFTEST_DIR)/channels.log 2>&1
	grep "u_tile_2 *u_tile_3 .*14.000  FAIL" $(SELFTEST_DIR)/channels.log
	grep "CHANNELS FAIL 2 channels" $(SELFTEST_DIR)/channels.log

selftest-utilization:
	mkdir -p $(SELFTEST_DIR)
	! CHECK_TILE_DB=$(CASES)/tile_utilization/sce_tile_crowded.def \
	    $(CHECK_OPENROAD) scripts/tile_utilization.tcl > $(SELFTEST_DIR)/utilization.log 2>&1
	grep "UTILIZATION FAIL .*utilization 75.0%" $(SELFTEST_DIR)/utilization.log

selftest-power:
	mkdir -p $(SELFTEST_DIR)
	! $(PYTHON) scripts/power_ratios.py --runs $(CASES)/power_ratios/idle_share > $(SELFTEST_DIR)/power_idle_share.log 2>&1
	grep "POWER FAIL idle 15.26%" $(SELFTEST_DIR)/power_idle_share.log
	! $(PYTHON) scripts/power_ratios.py --runs $(CASES)/power_ratios/open_gate > $(SELFTEST_DIR)/power_open_gate.log 2>&1
	grep "POWER FAIL g_tile_gate\[5\]\.u_gate\.u_clock_gate\.u_icg switches 1.2e-06 W idle" $(SELFTEST_DIR)/power_open_gate.log

selftest-ir:
	mkdir -p $(SELFTEST_DIR)
	! $(PYTHON) scripts/ir_split.py --tile $(CASES)/ir_split/over_budget/sce_tile --top $(CASES)/ir_split/over_budget/sce \
	    > $(SELFTEST_DIR)/ir_over_budget.log 2>&1
	grep "IR FAIL above the share: sce 2.300%" $(SELFTEST_DIR)/ir_over_budget.log
	! $(PYTHON) scripts/ir_split.py --tile $(CASES)/ir_split/sram_power/sce_tile --top $(CASES)/ir_split/sram_power/sce \
	    > $(SELFTEST_DIR)/ir_sram_power.log 2>&1
	grep "IR FAIL .*macro power 194.000 mW" $(SELFTEST_DIR)/ir_sram_power.log

# The bad top is written from the real floorplan (make floorplan-top), since
# a database is too large to keep in the repository.
FLOORPLAN_CASE_SOURCE ?= build/flow/sce$(VARIANT_SUFFIX)/2_floorplan.odb

selftest-floorplan:
	mkdir -p $(SELFTEST_DIR)
	CASE_SOURCE_DB=$(FLOORPLAN_CASE_SOURCE) CASE_OUT_DB=$(SELFTEST_DIR)/sce_bad_floorplan.odb \
	    $(CHECK_OPENROAD) $(CASES)/floorplan/sce_bad_floorplan.tcl > $(SELFTEST_DIR)/floorplan_case.log 2>&1 \
	    || { tail -n 20 $(SELFTEST_DIR)/floorplan_case.log; exit 1; }
	! FLOW_BLOCK=sce FLOW_CHECK_DB=$(SELFTEST_DIR)/sce_bad_floorplan.odb \
	    $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(SELFTEST_DIR)/floorplan.log 2>&1
	grep "FAIL pin core_clk is on M4, not M7" $(SELFTEST_DIR)/floorplan.log
	grep "FAIL u_bg_buf.u_bank_0.u_ram is R0, not MY" $(SELFTEST_DIR)/floorplan.log
	grep "floorplan check of .*: 2 failures" $(SELFTEST_DIR)/floorplan.log

# The tile views' join must stop when its plain measurement of a check is not
# the model's own value
selftest-views:
	mkdir -p $(SELFTEST_DIR)
	$(PYTHON) scripts/view_slew_tables.py --out $(SELFTEST_DIR)/view_good.lib --slews 0 80 \
	    --models $(CASES)/view_slew_tables/model_0.lib $(CASES)/view_slew_tables/model_80.lib \
	    --plain-checks $(CASES)/view_slew_tables/plain_0.tsv $(CASES)/view_slew_tables/plain_80.tsv \
	    --derated-checks $(CASES)/view_slew_tables/derated_0.tsv $(CASES)/view_slew_tables/derated_80.tsv \
	    --max-transition 80
	grep -q 'values("110.00000, 131.00000")' $(SELFTEST_DIR)/view_good.lib
	grep -q 'max_transition : 80.00000' $(SELFTEST_DIR)/view_good.lib
	! $(PYTHON) scripts/view_slew_tables.py --out $(SELFTEST_DIR)/view_bad.lib --slews 0 80 \
	    --models $(CASES)/view_slew_tables/model_0.lib $(CASES)/view_slew_tables/model_80.lib \
	    --plain-checks $(CASES)/view_slew_tables/plain_0.tsv $(CASES)/view_slew_tables/plain_80_off.tsv \
	    --derated-checks $(CASES)/view_slew_tables/derated_0.tsv $(CASES)/view_slew_tables/derated_80.tsv \
	    > $(SELFTEST_DIR)/view_bad.log 2>&1
	grep "d: setup_rising rise_constraint at slew 80: model 120.000, measured 122.000" $(SELFTEST_DIR)/view_bad.log
