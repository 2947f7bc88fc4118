# Top layout stages

TOP_NETLIST ?= build/amu_top/synth/amu_top.v
TOP_LAYOUT_SDC ?= constraints/amu_top_flow.sdc
TOP_BANK_LEF ?= build/amu_bank/abstract/amu_bank.lef
TOP_BANK_LIB ?= $(TOP_BANK_ABSTRACT)/amu_bank_slow.lib
TOP_BANK_FAST_LIB ?= $(TOP_BANK_ABSTRACT)/amu_bank_fast.lib
TOP_LAYOUT ?= build/amu_top/layout
TOP_REPORTS ?= build/amu_top/reports
TOP_OUTLINE_FILE = flow/amu_top/outline_$(TOP_OUTLINE).tcl
TOP_BUMPS ?= flow/amu_top/bumps_$(TOP_OUTLINE).txt
TOP_SIGNOFF_CONFIG ?= signoff/amu_top.toml
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

TOP_BANK_DB ?= build/amu_bank/final/amu_bank.odb
TOP_FINAL ?= build/amu_top/final
TOP_BANK_FINAL ?= build/amu_bank/final
TOP_BANK_ABSTRACT ?= build/amu_bank/abstract

TOP_ENV = env PLATFORM_DIR=$(TOP_PLATFORM) FLOW_DIR=flow/amu_top \
  NETLIST=$(TOP_NETLIST) SDC=$(TOP_LAYOUT_SDC) BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) BANK_FAST_LIB=$(TOP_BANK_FAST_LIB) \
  RESULTS_DIR=$(TOP_LAYOUT) REPORTS_DIR=$(TOP_REPORTS) BUMPS=$(TOP_BUMPS) FINAL_DIR=$(TOP_FINAL) OUTLINE=$(TOP_OUTLINE_FILE)
TOP_LAYPNR = laypnr -threads 4 -no_splash -exit
TOP_STAGE = scripts/stage.py --stamp $(TOP_LAYOUT)/$(1).stamp \
  --inputs $(2) flow/amu_top/libraries.tcl $(TOP_OUTLINE_FILE) flow/amu_top/$(3).tcl $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB) \
  $(TOP_LAYOUT_SDC) \
  $(basename $(TOP_BANK_LIB))_clock.txt $(basename $(TOP_BANK_FAST_LIB))_clock.txt \
  constraints/amu_top_common.sdc constraints/margins.sdc \
  --outputs $(TOP_LAYOUT)/$(1).odb $(TOP_LAYOUT)/$(1).def $(4) \
  -- $(TOP_ENV) $(TOP_LAYPNR) -log $(TOP_LAYOUT)/$(1).log flow/amu_top/$(3).tcl

.PHONY: top_floorplan top_banks top_pins top_taps top_grid top_scan top_global top_spares top_place top_route top_picture top_layout bank_abstract

top_floorplan: synth-top bank_abstract
	mkdir -p $(TOP_LAYOUT)
	$(call TOP_STAGE,1_floorplan,$(TOP_NETLIST) $(TOP_LAYOUT_SDC) $(TOP_BANK_LEF),floorplan)

top_banks: top_floorplan
	$(call TOP_STAGE,2_banks,$(TOP_LAYOUT)/1_floorplan.odb,banks)

top_pins: top_banks
	$(call TOP_STAGE,3_pins,$(TOP_LAYOUT)/2_banks.odb,pins)

top_taps: top_pins
	$(call TOP_STAGE,4_taps,$(TOP_LAYOUT)/3_pins.odb,taps)

top_grid: top_taps
	$(call TOP_STAGE,5_grid,$(TOP_LAYOUT)/4_taps.odb $(TOP_BUMPS),grid)
	python3 scripts/power_sources.py $(TOP_LAYOUT)/bump_points.txt $(TOP_SIGNOFF_CONFIG)

# The drop estimate runs in OpenROAD, whose analysis is the one that sign-off runs
top_drop: top_grid
	scripts/stage.py --stamp $(TOP_LAYOUT)/drop.stamp \
	  --inputs flow/amu_top/drop.tcl $(TOP_LAYOUT)/5_grid.def $(TOP_LAYOUT)/bump_points.txt $(TOP_BANK_LEF) runs/signoff.csv \
	  --outputs $(TOP_REPORTS)/drop_5_grid.rpt \
	  -- $(TOP_ENV) DROP_STAGE=5_grid RECORD=runs/signoff.csv openroad -no_init -no_splash -threads 4 -exit flow/amu_top/drop.tcl

top_scan: top_grid
	$(call TOP_STAGE,6_scan,$(TOP_LAYOUT)/5_grid.odb,scan)

top_global: top_scan
	$(call TOP_STAGE,7_global,$(TOP_LAYOUT)/6_scan.odb flow/amu_top/stitch.tcl,global)

top_spares: top_global
	$(call TOP_STAGE,7_spares,$(TOP_LAYOUT)/7_global.odb flow/common/spares.tcl flow/common/strict_checks.tcl,spares,$(TOP_LAYOUT)/spare_groups.txt)

top_place: top_spares
	$(call TOP_STAGE,8_place,$(TOP_LAYOUT)/7_spares.odb,place)

top_route: top_place
	$(call TOP_STAGE,9_route,$(TOP_LAYOUT)/8_place.odb,reports)

top_picture: top_route
	scripts/stage.py --stamp $(TOP_LAYOUT)/picture.stamp \
	  --inputs $(TOP_LAYOUT)/8_place.def flow/amu_top/picture.tcl \
	  --outputs doc/images/amu_top_placed.png \
	  -- env QT_QPA_PLATFORM=offscreen $(TOP_ENV) openroad -no_splash -gui -threads 4 -exit flow/amu_top/picture.tcl

top_layout: top_picture top_drop

bank_abstract: bank_detail_place
	mkdir -p $(TOP_BANK_ABSTRACT)
	scripts/stage.py --stamp $(TOP_BANK_ABSTRACT)/abstract.stamp \
	  --inputs $(TOP_BANK_DB) flow/amu_bank/abstract.tcl \
	  --outputs $(TOP_BANK_ABSTRACT)/amu_bank.lef \
	  -- env PLATFORM_DIR=$(TOP_PLATFORM) BANK_DB=$(TOP_BANK_DB) ABSTRACT_DIR=$(TOP_BANK_ABSTRACT) \
	  $(TOP_LAYPNR) -log $(TOP_BANK_ABSTRACT)/abstract.log flow/amu_bank/abstract.tcl

# Clock tree to routed views
.PHONY: top_cts top_repair top_global_route top_detail_route top_route_extract top_hold_eco top_finish top_gds top_flat_timing \
  top_routed_picture top_routed

top_cts: top_place
	$(call TOP_STAGE,10_cts,$(TOP_LAYOUT)/8_place.odb $(TOP_LAYOUT_SDC) flow/amu_top/tree_stitch.tcl,cts)

# The repair stages time the bank outputs at the bank's budgets
TOP_BUDGET_SOURCES = flow/amu_top/budgets.tcl constraints/amu_bank_common.sdc

top_repair: top_cts
	$(call TOP_STAGE,11_repair,$(TOP_LAYOUT)/10_cts.odb $(TOP_LAYOUT_SDC) $(TOP_BUDGET_SOURCES),repair)

top_global_route: top_repair
	$(call TOP_STAGE,12_global_route,$(TOP_LAYOUT)/11_repair.odb $(TOP_LAYOUT_SDC) $(TOP_BUDGET_SOURCES),global_route)

top_detail_route: top_global_route
	$(call TOP_STAGE,13_route,$(TOP_LAYOUT)/12_global_route.odb,route)

# Hold is repaired once more on the routed top, against its extracted parasitics
top_route_extract: top_detail_route
	scripts/stage.py --stamp $(TOP_LAYOUT)/13_extract.stamp \
	  --inputs $(TOP_LAYOUT)/13_route.odb flow/amu_top/libraries.tcl $(TOP_OUTLINE_FILE) flow/amu_top/route_extract.tcl \
	  $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB) $(TOP_LAYOUT_SDC) constraints/amu_top_common.sdc constraints/margins.sdc \
	  --outputs $(TOP_LAYOUT)/13_route.spef \
	  -- $(TOP_ENV) $(TOP_LAYPNR) -log $(TOP_LAYOUT)/13_extract.log flow/amu_top/route_extract.tcl

top_hold_eco: top_route_extract
	$(call TOP_STAGE,13_eco,$(TOP_LAYOUT)/13_route.odb $(TOP_LAYOUT)/13_route.spef $(TOP_LAYOUT_SDC),hold_eco)

top_finish: top_hold_eco
	mkdir -p $(TOP_FINAL)
	scripts/stage.py --stamp $(TOP_LAYOUT)/14_finish.stamp \
	  --inputs $(TOP_LAYOUT)/13_eco.odb flow/amu_top/libraries.tcl $(TOP_OUTLINE_FILE) flow/amu_top/finish.tcl $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB) \
	  --outputs $(TOP_LAYOUT)/14_finish.odb $(TOP_LAYOUT)/14_finish.def \
	  $(addprefix $(TOP_FINAL)/amu_top.,odb def v sdc spef) \
	  -- $(TOP_ENV) $(TOP_LAYPNR) -log $(TOP_LAYOUT)/14_finish.log flow/amu_top/finish.tcl

# The cells' and the bank's GDS are merged into the routed DEF by KLayout
top_gds: top_finish
	scripts/stage.py --stamp $(TOP_LAYOUT)/gds.stamp \
	  --inputs flow/common/merge_gds.py $(TOP_FINAL)/amu_top.def $(TOP_BANK_LEF) $(TOP_BANK_FINAL)/amu_bank.gds \
	  --outputs $(TOP_FINAL)/amu_top.gds \
	  -- $(PYTHON_EXE) flow/common/merge_gds.py --platform $(TOP_PLATFORM) --def $(TOP_FINAL)/amu_top.def \
	  --vt L R SL --lef $(TOP_BANK_LEF) --gds $(TOP_BANK_FINAL)/amu_bank.gds --allow-empty 'fakeregfile.*' \
	  --top amu_top --out $(TOP_FINAL)/amu_top.gds

# Flat timing reads both levels' final netlists and parasitics, one corner a session
TOP_TIMING_TOOL ?= sta
TOP_MODE_SDC ?= constraints/amu_top_func.sdc
top_flat_timing: top_finish
	for corner in slow fast; do \
	  scripts/stage.py --stamp $(TOP_LAYOUT)/flat_timing_$$corner.stamp \
	    --inputs flow/amu_top/flat_timing.tcl $(TOP_MODE_SDC) constraints/amu_top_common.sdc constraints/margins.sdc \
	    $(TOP_FINAL)/amu_top.v $(TOP_FINAL)/amu_top.spef $(TOP_BANK_FINAL)/amu_bank.v $(TOP_BANK_FINAL)/amu_bank.spef \
	    --outputs $(TOP_REPORTS)/flat_timing_$$corner.rpt $(TOP_REPORTS)/flat_outside_$$corner.csv $(TOP_REPORTS)/flat_arrivals_$$corner.rpt \
	    -- env PLATFORM_DIR=$(TOP_PLATFORM) FINAL_DIR=$(TOP_FINAL) BANK_FINAL=$(TOP_BANK_FINAL) \
	    REPORTS_DIR=$(TOP_REPORTS) MODE_SDC=$(TOP_MODE_SDC) FLAT_CORNER=$$corner \
	    $(TOP_TIMING_TOOL) -no_init -no_splash -threads 4 -exit flow/amu_top/flat_timing.tcl || exit 1; \
	done

top_routed_picture: top_finish
	scripts/stage.py --stamp $(TOP_LAYOUT)/routed_picture.stamp \
	  --inputs $(TOP_FINAL)/amu_top.def flow/amu_top/routed_picture.tcl \
	  --outputs $(TOP_LAYOUT)/routed_picture.png \
	  -- env QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_FULL=$(TOP_LAYOUT)/routed_picture.png \
	  openroad -no_init -no_splash -threads 4 -gui -exit flow/amu_top/routed_picture.tcl
	$(PYTHON_EXE) flow/amu_top/shrink_picture.py $(TOP_LAYOUT)/routed_picture.png doc/images/amu_top_routed.png

# Timing views of the routed top, one corner a session, and its abstract
TOP_VIEWS ?= build/amu_top/abstract
TOP_CORNERS := slow typical fast
.PHONY: top_views top_abstract top_port_timing
top_views: top_finish bank_views
	mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_CORNERS); do \
	  scripts/stage.py --stamp $(TOP_VIEWS)/views_$$corner.stamp \
	    --inputs flow/amu_top/views.tcl $(TOP_MODE_SDC) constraints/amu_top_common.sdc constraints/margins.sdc \
	    $(TOP_FINAL)/amu_top.odb $(TOP_FINAL)/amu_top.spef $(TOP_BANK_ABSTRACT)/amu_bank_$$corner.lib \
	    --outputs $(TOP_VIEWS)/amu_top_$$corner.lib \
	    -- env PLATFORM_DIR=$(TOP_PLATFORM) FINAL_DIR=$(TOP_FINAL) VIEW_DIR=$(TOP_VIEWS) \
	    BANK_VIEW_DIR=$(TOP_BANK_ABSTRACT) MODE_SDC=$(TOP_MODE_SDC) VIEW_CORNER=$$corner \
	    $(TOP_LAYPNR) -log $(TOP_VIEWS)/views_$$corner.log flow/amu_top/views.tcl || exit 1; \
	done

top_abstract: top_finish
	mkdir -p $(TOP_VIEWS)
	scripts/stage.py --stamp $(TOP_VIEWS)/abstract.stamp \
	  --inputs flow/amu_top/abstract.tcl $(TOP_FINAL)/amu_top.odb \
	  --outputs $(TOP_VIEWS)/amu_top.lef \
	  -- env FINAL_DIR=$(TOP_FINAL) VIEW_DIR=$(TOP_VIEWS) \
	  $(TOP_LAYPNR) -log $(TOP_VIEWS)/abstract.log flow/amu_top/abstract.tcl

# The slow view against flat timing at every request, response and AHB port
top_port_timing: top_views
	for side in flat model; do \
	  scripts/stage.py --stamp $(TOP_VIEWS)/port_timing_$$side.stamp \
	    --inputs flow/amu_top/port_timing.tcl constraints/margins.sdc $(TOP_FINAL)/amu_top.v $(TOP_FINAL)/amu_top.spef \
	    $(TOP_BANK_FINAL)/amu_bank.v $(TOP_BANK_FINAL)/amu_bank.spef $(TOP_VIEWS)/amu_top_slow.lib \
	    --outputs $(TOP_REPORTS)/port_timing_$$side.csv \
	    -- env PLATFORM_DIR=$(TOP_PLATFORM) FINAL_DIR=$(TOP_FINAL) BANK_FINAL=$(TOP_BANK_FINAL) VIEW_DIR=$(TOP_VIEWS) \
	    PORT_SIDE=$$side PORT_TIMING=$(TOP_REPORTS)/port_timing_$$side.csv MARGINS_SDC=constraints/margins.sdc \
	    $(TOP_TIMING_TOOL) -no_init -no_splash -threads 4 -exit flow/amu_top/port_timing.tcl || exit 1; \
	done
	python3 scripts/compare_port_timing.py $(TOP_REPORTS)/port_timing_flat.csv $(TOP_REPORTS)/port_timing_model.csv \
	  --report $(TOP_REPORTS)/view_against_flat.rpt

top_routed: top_gds top_flat_timing top_routed_picture top_drop top_views top_abstract top_port_timing
