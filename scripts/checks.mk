# Own checks, beside sign-off

include tools/sim.mk

# Inputs
# The checks read what the layout flows left in build/ and never start a flow step themselves.

PYTHON ?= python3
TIMING_TOOL ?= sta
CHECKS_WORK ?= build/checks

CHECK_BANK_DEF ?= build/amu_bank/layout/8_detail_place.def
CHECK_BANK_CHAINS ?= build/amu_bank/layout/scan_chains.txt
CHECK_BANK_LEF ?= build/amu_bank/abstract/amu_bank.lef
CHECK_TOP_DEF ?= build/amu_top/layout/8_place.def
CHECK_TOP_CHAINS ?= build/amu_top/layout/scan_chains.txt
CHECK_TOP_NETLIST ?= build/amu_top/synth/amu_top.v
CHECK_RTL ?= rtl
CHECK_RESET_BENCH ?= tests/reset_xcheck_tb.sv
CHECK_TOP_REPORTS ?= build/amu_top/reports
CHECK_BANK_PLAN ?= build/amu_bank/layout/spare_groups.txt
CHECK_TOP_PLAN ?= build/amu_top/layout/spare_groups.txt

CHECK_BANK_FINAL ?= build/amu_bank/final
CHECK_TOP_FINAL ?= build/amu_top/final
INSERTION_BANK_NETLIST ?= $(CHECK_BANK_FINAL)/amu_bank.v
INSERTION_BANK_SPEF ?= $(CHECK_BANK_FINAL)/amu_bank.spef
INSERTION_TOP_NETLIST ?= $(CHECK_TOP_FINAL)/amu_top.v
INSERTION_TOP_SPEF ?= $(CHECK_TOP_FINAL)/amu_top.spef
INSERTION_ENV = env INSERTION_BANK_NETLIST=$(INSERTION_BANK_NETLIST) INSERTION_BANK_SPEF=$(INSERTION_BANK_SPEF) \
  INSERTION_TOP_NETLIST=$(INSERTION_TOP_NETLIST) INSERTION_TOP_SPEF=$(INSERTION_TOP_SPEF)
TIMING_RUN = $(TIMING_TOOL) -no_init -no_splash -exit scripts/insertion_delay.tcl

.PHONY: scan-shift-bank scan-shift-top reset-xcheck check-targets check-flat-timing insertion-delay insertion-delay-bank \
  check-spares check-own-faults

scan-shift-bank:
	$(PYTHON) scripts/scan_shift.py bank --bank-def $(CHECK_BANK_DEF) --bank-chains $(CHECK_BANK_CHAINS) \
	  --work $(CHECKS_WORK)/scan_shift

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py top --bank-def $(CHECK_BANK_DEF) --bank-chains $(CHECK_BANK_CHAINS) \
	  --top-def $(CHECK_TOP_DEF) --top-chains $(CHECK_TOP_CHAINS) --bank-lef $(CHECK_BANK_LEF) \
	  --work $(CHECKS_WORK)/scan_shift

reset-xcheck:
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' $(PYTHON) scripts/reset_xcheck.py rtl netlist \
	  --netlist $(CHECK_TOP_NETLIST) --rtl $(CHECK_RTL) --bench $(CHECK_RESET_BENCH) \
	  --work $(CHECKS_WORK)/reset_xcheck

check-targets:
	$(PYTHON) scripts/check_targets.py --bank-def $(CHECK_BANK_DEF) --top-def $(CHECK_TOP_DEF)

check-flat-timing:
	$(PYTHON) scripts/check_flat_timing.py --reports $(CHECK_TOP_REPORTS)

insertion-delay:
	$(INSERTION_ENV) INSERTION_LEVEL=top INSERTION_REPORT=$(CHECKS_WORK)/insertion_delay_top.rpt $(TIMING_RUN)

insertion-delay-bank:
	$(INSERTION_ENV) INSERTION_LEVEL=bank INSERTION_REPORT=$(CHECKS_WORK)/insertion_delay_bank.rpt $(TIMING_RUN)

# Spare groups of both levels, against the plans that the layout flows wrote
check-spares:
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py $(CHECK_BANK_DEF) --level bank --items spares --plan $(CHECK_BANK_PLAN) \
	  || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(CHECK_TOP_DEF) --level top --plan $(CHECK_TOP_PLAN) || status=1; \
	exit $$status

# Each check must fail on its bad input, with the item that the input breaks
FAULTS_WORK := $(CHECKS_WORK)/own_faults
CASES := tests/cases

# Pins and bank placement of the top's floorplan
.PHONY: check-top-pins
check-top-pins: top_pins
	$(PYTHON) scripts/check_top_pins.py $(TOP_LAYOUT)/3_pins.def --bank-lef $(TOP_BANK_LEF)

define expect_failure
	@mkdir -p $(FAULTS_WORK)
	@echo "check-own-faults: $(1)"
	@if $(2) >$(FAULTS_WORK)/$(1).log 2>&1; then \
	  echo "FAIL  $(1): passed on its bad input (see $(FAULTS_WORK)/$(1).log)"; exit 1; \
	fi; \
	for line in $(3); do \
	  if ! grep -q "^FAIL  .*$$line" $(FAULTS_WORK)/$(1).log; then \
	    echo "FAIL  $(1): failed, but not on '$$line' (see $(FAULTS_WORK)/$(1).log)"; exit 1; \
	  fi; \
	done; \
	grep "^FAIL  " $(FAULTS_WORK)/$(1).log | sed "s/^FAIL  /PASS  $(1) caught: /"
endef

check-own-faults:
	$(call expect_failure,scan_shift,$(PYTHON) scripts/scan_shift.py bank \
	  --bank-def $(CASES)/amu_bank_chain2_skips_a_flop.def \
	  --bank-chains $(CASES)/amu_bank_chain2_skips_a_flop.chains.txt --work $(FAULTS_WORK)/scan_shift,\
	  'bank chain 2:')
	$(call expect_failure,reset_xcheck,FOUR_STATE_SIM='$(FOUR_STATE_SIM)' $(PYTHON) scripts/reset_xcheck.py netlist \
	  --netlist $(CASES)/amu_top_ready_without_reset.v --work $(FAULTS_WORK)/reset_xcheck,\
	  'netlist ready:' 'netlist after reset:')
	$(call expect_failure,check_targets,$(PYTHON) scripts/check_targets.py --synth-area '' \
	  --bank-def $(CASES)/amu_bank_scan_out_on_north_edge.def --top-def $(CASES)/amu_top_bank2_unmirrored.def,\
	  'bank pin side:' 'bank orientation:')
	$(call expect_failure,insertion_delay,env INSERTION_LEVEL=bank \
	  INSERTION_BANK_NETLIST=$(CASES)/amu_bank_clock_over_cap.v INSERTION_BANK_SPEF=$(CASES)/amu_bank_clock_over_cap.spef \
	  INSERTION_REPORT=$(FAULTS_WORK)/insertion_delay.rpt $(TIMING_RUN),\
	  'bank insertion delay:')
	$(call expect_failure,scan_shift_order,$(PYTHON) scripts/scan_shift.py bank \
	  --bank-def $(CASES)/amu_bank_chain2_skips_a_flop.def \
	  --bank-chains $(CASES)/amu_bank_chains_unparsed_line.txt --work $(FAULTS_WORK)/scan_shift,\
	  'unparsed line')
	$(call expect_failure,check_targets_sections,$(PYTHON) scripts/check_targets.py --synth-area '' \
	  --bank-def $(CASES)/amu_bank_scan_out_on_north_edge.def --top-def $(CASES)/amu_top_no_pins_section.def,\
	  'no PINS section')
	$(call expect_failure,power_sources,$(PYTHON) scripts/power_sources.py \
	  $(CASES)/amu_top_bump_points_one_moved.txt signoff/amu_top.toml,\
	  'power sources: 1 feed points')
	$(call expect_failure,check_handoff,$(PYTHON) scripts/check_handoff.py \
	  --notes $(CASES)/handoff_one_view_missing/integration.rst --handoff $(CASES)/handoff_one_view_missing/handoff,\
	  'hand-off file: amu_top/amu_top_\*.lib is listed but missing')
	$(call expect_failure,check_handoff_corners,$(PYTHON) scripts/check_handoff.py \
	  --notes $(CASES)/handoff_one_corner_missing/integration.rst --handoff $(CASES)/handoff_one_corner_missing/handoff,\
	  'hand-off file: amu_bank/amu_bank_func_typical.sdc is listed but missing')
	$(call expect_failure,check_top_pins,$(PYTHON) scripts/check_top_pins.py $(CASES)/top_pins_one_outside.def \
	  --bank-lef $(CASES)/amu_bank_outline.lef,\
	  'south pins in the spine: 5 pins')
	$(call expect_failure,check_flat_timing,$(PYTHON) scripts/check_flat_timing.py \
	  --reports $(CASES)/flat_timing_setup_missed,\
	  'flat setup: WNS -4.2 ps')
	$(call expect_failure,eco_source,$(PYTHON) scripts/eco_source.py \
	  --patch $(CASES)/eco_patch_stale_context.patch --out $(FAULTS_WORK)/eco_source,\
	  'eco patch: tests/cases/eco_patch_stale_context.patch does not apply')
	$(call expect_failure,check_handoff_sdc,env CHECK_LEVEL=amu_bank CHECK_MODE=shift CHECK_CORNER=slow \
	  CHECK_SDC=$(CASES)/amu_bank_shift_misspelled_port.sdc CHECK_NETLIST=$(CASES)/amu_bank_clock_over_cap.v \
	  CHECK_WORK=$(FAULTS_WORK)/check_handoff_sdc $(TIMING_TOOL) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl,\
	  'amu_bank shift sdc: get_ports scan_inn matches nothing')
	$(call expect_failure,bench_waiter_mask,BENCH_SIM='$(BENCH_SIM)' $(PYTHON) scripts/bench_faults.py \
	  --source . --fault $(CASES)/bench_fault_waiter_mask_bit_forced.patch --test locks \
	  --work $(FAULTS_WORK)/bench_waiter_mask,\
	  'lock entry written')
	$(call expect_failure,bench_write_clock,BENCH_SIM='$(BENCH_SIM)' $(PYTHON) scripts/bench_faults.py \
	  --source . --fault $(CASES)/bench_fault_data_write_clock_inverted.patch --test latency \
	  --work $(FAULTS_WORK)/bench_write_clock,\
	  'g_data\[1\].u_sram.u_macro: write clock rose')
	$(call expect_failure,bench_handoff_count,BENCH_SIM='$(BENCH_SIM)' $(PYTHON) scripts/bench_faults.py \
	  --source . --fault $(CASES)/bench_fault_handoff_count_held.patch --test locks \
	  --work $(FAULTS_WORK)/bench_handoff_count,\
	  'lock entry written')
	$(call expect_failure,scan_shift_spare,$(PYTHON) scripts/scan_shift.py bank \
	  --bank-def $(CASES)/amu_bank_chain2_skips_a_flop.def \
	  --bank-chains $(CASES)/amu_bank_chain1_through_a_spare.chains.txt --work $(FAULTS_WORK)/scan_shift,\
	  'spare flop spare_00_flop_0 on chain 1')
	$(call expect_failure,spare_mix,$(PYTHON) scripts/check_floorplan.py --items spares \
	  $(CASES)/amu_bank_spare_group_lacks_nand4.def --plan $(CASES)/amu_bank_spare_groups.txt,\
	  'bank spare mix: group 00 lacks nand4' 'bank spare places: spare_00_nand4 is missing')
	$(call expect_failure,spare_outputs,$(PYTHON) scripts/check_floorplan.py --items spares \
	  $(CASES)/amu_bank_spare_output_loaded.def --plan $(CASES)/amu_bank_spare_groups.txt,\
	  'bank spare outputs: spare_00_nand2_0/Y loads reg_far/D')
	$(call expect_failure,spare_clocks,$(PYTHON) scripts/check_floorplan.py --items spares \
	  $(CASES)/amu_bank_spare_flop_unclocked.def --plan $(CASES)/amu_bank_spare_groups.txt,\
	  'bank spare clocks: spare_00_flop_1/CLK unconnected')
	$(call expect_failure,spare_reach,$(PYTHON) scripts/check_floorplan.py --level top \
	  $(CASES)/amu_top_register_beyond_spare_reach.def --plan $(CASES)/amu_top_spare_groups.txt,\
	  'top spare reach: 1 of 2 points beyond 30 um')
	$(call expect_failure,spare_list,$(PYTHON) scripts/spare_list.py $(CASES)/amu_bank_spare_unplaced.def \
	  $(FAULTS_WORK)/spare_list.txt,\
	  'spare list: tests/cases/amu_bank_spare_unplaced.def: spare_00_buf is not placed')
	@echo "check-own-faults: every check failed on its bad input"

# Flow checks on bad inputs, on the placed bank
.PHONY: flow-check-faults
flow-check-faults: bank_global_place
	@echo "flow-check-faults: unmatched constraint, unconstrained endpoint, open supply, turned macro, spare reach"
	@mkdir -p $(CHECKS_WORK)
	PLACED_DEF=build/amu_bank/layout/7_global_place.def openroad -exit -no_splash tests/flow_checks_faults.tcl \
	  | tee $(CHECKS_WORK)/flow_checks_faults.log | grep -E "^(PASS|FAIL)|flow checks"
	@grep -q "flow checks: every check failed on its bad input" $(CHECKS_WORK)/flow_checks_faults.log
