# Linaria-AMU

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3

# Top outline: wide (release 1.0) or compact (release 1.1)
TOP_OUTLINE ?= compact

# Tool-specific stages
include tools/tools.mk
include tools/layout.mk
include tools/layout_top.mk
include tools/sim.mk
include model/model.mk

# Own checks
include scripts/checks.mk

# Proofs of the changed modules against release 1.1
include proofs/proofs.mk

# Sign-off
SIGNOFF_LEVELS := amu_bank amu_top
SIGNOFF_FUNCTION := lock,design,bench

# Cores of a sign-off run, all of the machine's unless set
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

.PHONY: help lock bench design mutants early check-floorplan ci signoff own-checks

help:
	@echo "make bench            testbench on the RTL through sign-off, both levels"
	@echo "make mutants          mutation and coverage runs of the testbench at the top"
	@echo "make synth            synthesis of both levels"
	@echo "make bank_layout      bank floorplan and placement"
	@echo "make top_layout       top floorplan and placement"
	@echo "make early            early constraint and tap checks, both levels"
	@echo "make check-floorplan  floorplan and scan targets of the placed bank"
	@echo "make check-top-pins   the top's pins against the spine, their layers and pitches"
	@echo "make model            Murphi models (outside CI)"
	@echo "make check-targets    targets that sign-off does not measure"
	@echo "make check-flat-timing flat setup and hold across both levels"
	@echo "make scan-shift-bank  scan shift through every bank chain (also scan-shift-top)"
	@echo "make reset-xcheck     four-state reset simulation"
	@echo "make insertion-delay  flat clock insertion delay against the cap"
	@echo "make check-own-faults each own check on its bad input"
	@echo "make prove-release    each changed module proved equal to release 1.1 (also prove-release-faults)"
	@echo "make prove-grade      each module changed for 1.000 ns proved equal to release 1.2 (also prove-grade-faults)"
	@echo "make ci               everything that CI runs"
	@echo "make signoff          every level to GDS, sign-off of both, and the own checks"
	@echo "make handoff          GDS, LEF, Liberty, netlists, parasitics, constraints and budgets of both levels"
	@echo "make handoff-sdc      the hand-off's stand-alone constraints, timed against the project's (also check-handoff-sdc, handoff-sdc-faults)"
	@echo "make release          sign-off's release bars on both levels"

lock:
	signoff lock

bench:
	@for level in $(SIGNOFF_LEVELS); do \
	    echo "bench: $$level"; \
	    signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/$$level.function || exit 1; \
	done

# The bank's bench is the top's testbench on the same RTL, so CI runs it once, in the top's mutant run
design:
	signoff run signoff/amu_bank.toml --only lock,design --out build/signoff/amu_bank.design $(SIGNOFF_JOBS)

mutants:
	signoff run signoff/amu_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/amu_top.mutants \
	  $(SIGNOFF_JOBS)

early: synth-top bank_detail_place
	signoff run signoff/amu_bank.toml --early build/amu_bank/layout/8_detail_place.def $(SIGNOFF_JOBS)
	signoff run signoff/amu_top.toml --early build/amu_top/synth/amu_top.v $(SIGNOFF_JOBS)

check-floorplan: bank_detail_place
	$(PYTHON) scripts/check_floorplan.py build/amu_bank/layout/8_detail_place.def

# Every CI step, side by side within the cores of the CI machine (15 cores, 47 GB)
# scripts/ci.py lists the steps, the threads each is pinned to and the steps it waits for. A step past the
# time-out fails, which is set above the proofs' own limit so that a proof's time-out is the one reported.
CI_CORES ?= 15
CI_STEP_TIMEOUT ?= 4000
ci:
	$(PYTHON) scripts/ci.py --cores $(CI_CORES) --timeout $(CI_STEP_TIMEOUT) --logs build/ci

# Own checks on the final layouts
FINAL_CHECKS = CHECK_BANK_DEF=build/amu_bank/final/amu_bank.def CHECK_TOP_DEF=build/amu_top/final/amu_top.def \
  CHECK_BANK_CHAINS=build/amu_bank/layout/scan_chains_tree.txt CHECK_TOP_CHAINS=build/amu_top/layout/scan_chains_tree.txt

own-checks:
	@failed=""; \
	for target in scan-shift-bank scan-shift-top reset-xcheck check-targets check-flat-timing insertion-delay check-spares; do \
	    echo "own-checks: $$target"; \
	    $(MAKE) --no-print-directory $$target $(FINAL_CHECKS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

# Both levels from the sources to GDS, sign-off of both and the own checks
# SIGNOFF_ARGS=--record writes the figures that later runs are held to.
signoff: bank_routed top_routed
	@failed=""; \
	signoff run signoff/amu_bank.toml $(SIGNOFF_ARGS) || failed="$$failed amu_bank"; \
	signoff run signoff/amu_top.toml $(SIGNOFF_ARGS) || failed="$$failed amu_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and the own checks passed"

# The release bars on the build of the last make signoff, with nothing open
.PHONY: release
release:
	signoff run signoff/amu_bank.toml --release --out build/signoff/amu_bank.release
	signoff run signoff/amu_top.toml --release --out build/signoff/amu_top.release

# Hand-off views of both levels
HANDOFF ?= build/handoff
HANDOFF_BANK_FINAL ?= build/amu_bank/final
HANDOFF_BANK_VIEWS ?= build/amu_bank/abstract
HANDOFF_TOP_FINAL ?= build/amu_top/final
HANDOFF_TOP_VIEWS ?= build/amu_top/abstract
HANDOFF_TOP_REPORTS ?= build/amu_top/reports

.PHONY: handoff
handoff: bank_routed top_routed
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/amu_bank $(HANDOFF)/amu_top
	cp $(HANDOFF_BANK_FINAL)/amu_bank.gds $(HANDOFF_BANK_FINAL)/amu_bank.v $(HANDOFF_BANK_FINAL)/amu_bank.spef \
	  $(HANDOFF_BANK_VIEWS)/amu_bank.lef $(HANDOFF_BANK_VIEWS)/amu_bank_*.lib $(HANDOFF)/amu_bank/
	cp $(HANDOFF_TOP_FINAL)/amu_top.gds $(HANDOFF_TOP_FINAL)/amu_top.v $(HANDOFF_TOP_FINAL)/amu_top.spef \
	  $(HANDOFF_TOP_VIEWS)/amu_top.lef $(HANDOFF_TOP_VIEWS)/amu_top_*.lib \
	  $(HANDOFF_TOP_REPORTS)/flat_timing_*.rpt $(HANDOFF_TOP_REPORTS)/flat_arrivals_*.rpt \
	  $(HANDOFF_TOP_REPORTS)/view_against_flat.rpt $(HANDOFF)/amu_top/
	$(PYTHON) scripts/spare_list.py $(HANDOFF_BANK_FINAL)/amu_bank.def $(HANDOFF)/amu_bank/amu_bank_spares.txt
	$(PYTHON) scripts/spare_list.py $(HANDOFF_TOP_FINAL)/amu_top.def $(HANDOFF)/amu_top/amu_top_spares.txt

	# Write the constraints of both levels, check their timing on a moved port, then read each in a clean session
	# A failure fails the target once every view is written.
	rm -f build/handoff_sdc_failed
	$(MAKE) --no-print-directory handoff-sdc || touch build/handoff_sdc_failed
	$(MAKE) --no-print-directory handoff-sdc-faults || touch build/handoff_sdc_failed
	$(MAKE) --no-print-directory check-handoff-sdc || touch build/handoff_sdc_failed

	# Write the budgets of both levels beside the top's flat share at each bank
	# A share over its budget fails the target once every view is written.
	rm -f build/handoff_budgets_missed
	$(PYTHON) scripts/budgets.py --bank-sdc constraints/amu_bank_common.sdc \
	  --top-sdc func=constraints/amu_top_func.sdc shift=constraints/amu_top_shift.sdc \
	  --slow $(HANDOFF_TOP_REPORTS)/flat_outside_slow.csv --fast $(HANDOFF_TOP_REPORTS)/flat_outside_fast.csv \
	  --def $(HANDOFF_TOP_FINAL)/amu_top.def --out $(HANDOFF)/budgets.txt || touch build/handoff_budgets_missed

	# Add the insertion-delay report and the testbench's latency of each bank
	$(MAKE) --no-print-directory insertion-delay $(FINAL_CHECKS)
	cp $(CHECKS_WORK)/insertion_delay_top.rpt $(HANDOFF)/amu_top/
	signoff run signoff/amu_top.toml --only lock,design,bench --out build/signoff/amu_top.handoff
	grep -E "^latency bank|FIGURE latency" "build/signoff/amu_top.handoff/bench/run.test=latency.log" \
	  > $(HANDOFF)/amu_top/latency_per_bank.txt
	test $$(grep -c "^latency bank" $(HANDOFF)/amu_top/latency_per_bank.txt) -eq 8

	# Hold the folder to the file table of the integration notes
	$(PYTHON) scripts/check_handoff.py --notes doc/integration.rst --handoff $(HANDOFF)
	@status=0; \
	if [ -e build/handoff_sdc_failed ]; then \
	  echo "handoff: views in $(HANDOFF), but a constraint file failed to stand alone or to time as the project's"; status=1; fi; \
	if [ -e build/handoff_budgets_missed ]; then \
	  echo "handoff: views in $(HANDOFF), but a flat share misses its budget ($(HANDOFF)/budgets.txt)"; status=1; fi; \
	exit $$status
	@echo "handoff: views in $(HANDOFF)"

# Stand-alone constraints of the hand-off
# Each file is resolved against the mean clock arrival at its own corner, as the project's constraints are,
# so one file is written for every level, mode and corner that the clean-session check reads.
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_SDC_WORK ?= build/handoff_sdc
HANDOFF_STA = $(TIMING_TOOL) -no_init -no_splash -threads 4 -exit
HANDOFF_FINAL_amu_bank = $(HANDOFF_BANK_FINAL)
HANDOFF_FINAL_amu_top = $(HANDOFF_TOP_FINAL)
HANDOFF_SDC_ENV = env SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_FINAL=$(HANDOFF_FINAL_$(1)) \
  SDC_BANK_VIEWS=$(HANDOFF_BANK_VIEWS) SDC_SOURCE=constraints/$(1)_$(2).sdc SDC_WORK=$(HANDOFF_SDC_WORK) \
  SDC_WRITTEN=$(or $(4),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc)

# Resolve and write one level's mode at each corner, then time it there with the written file alone
define handoff_sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_SDC_ENV,$(1),$(2),$$corner) SDC_STEP=resolve $(HANDOFF_STA) scripts/write_handoff_sdc.tcl || exit 1; \
	  $(call HANDOFF_SDC_ENV,$(1),$(2),$$corner) SDC_STEP=written $(HANDOFF_STA) scripts/write_handoff_sdc.tcl || exit 1; \
	done
endef

.PHONY: handoff-sdc handoff-sdc-faults check-handoff-sdc
handoff-sdc:
	mkdir -p $(HANDOFF)/amu_bank $(HANDOFF)/amu_top
	$(call handoff_sdc,amu_bank,func)
	$(call handoff_sdc,amu_bank,shift)
	$(call handoff_sdc,amu_top,func)
	$(call handoff_sdc,amu_top,shift)

# Read each constraint file with only the delivered netlist, the bank's delivered view and the kit's libraries
check-handoff-sdc:
	@failed=0; \
	for level in amu_bank amu_top; do \
	  for mode in func shift; do \
	    for corner in $(HANDOFF_CORNERS); do \
	      env CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$(HANDOFF)/$$level/$${level}_$${mode}_$$corner.sdc \
	        CHECK_NETLIST=$(HANDOFF)/$$level/$$level.v CHECK_BANK_LIB=$(HANDOFF)/amu_bank/amu_bank_$$corner.lib \
	        CHECK_WORK=$(HANDOFF_SDC_WORK)/check \
	        $(TIMING_TOOL) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl || failed=$$((failed + 1)); \
	    done; \
	  done; \
	done; \
	if [ $$failed -gt 0 ]; then echo "check-handoff-sdc: $$failed sessions failed"; exit 1; fi; \
	echo "check-handoff-sdc: every constraint file stands alone"

# The timing comparison on a copy of one written file with one port's hold budget 1 ps later
# It needs the figures that handoff-sdc left, so it runs on the routed layout only.
HANDOFF_FAULT_SDC = $(HANDOFF_SDC_WORK)/faults/amu_bank_func_fast.sdc

handoff-sdc-faults:
	@mkdir -p $(dir $(HANDOFF_FAULT_SDC))
	$(PYTHON) tests/move_port_delay.py --port req_valid --side min --by 1 \
	  $(HANDOFF)/amu_bank/amu_bank_func_fast.sdc $(HANDOFF_FAULT_SDC)
	$(call expect_failure,handoff_sdc_port_delay,\
	  $(call HANDOFF_SDC_ENV,amu_bank,func,fast,$(HANDOFF_FAULT_SDC)) SDC_STEP=written \
	  $(HANDOFF_STA) scripts/write_handoff_sdc.tcl,\
	  'amu_bank func at FF: port req_valid hold slack' 'amu_bank func timing at FF: 1 port differs')
	@echo "handoff-sdc-faults: the timing comparison caught the moved port delay"
