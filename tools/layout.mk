# Bank layout stages

LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 4
LAYOUT_STAGE := python3 scripts/stage.py
BANK_FLOW := flow/amu_bank
BANK_NETLIST ?= build/amu_bank/synth/amu_bank.v
BANK_NETLIST_TARGET ?= synth-bank
BANK_LAYOUT_SDC ?= constraints/amu_bank_flow.sdc
BANK_SDC_SOURCES := constraints/amu_bank_common.sdc constraints/margins.sdc $(BANK_LAYOUT_SDC)
BANK_WORK ?= build/amu_bank/layout
BANK_ENV = env BANK_NETLIST=$(BANK_NETLIST) BANK_SDC=$(BANK_LAYOUT_SDC) BANK_WORK=$(BANK_WORK) \
  BANK_THREADS=$(LAYOUT_THREADS)

BANK_STAGES := floorplan scan_swap macros pins taps grid global_place spares detail_place report picture \
  cts repair global_route route finish reports views abstract gds routed_picture

# Stages from the clock tree on run on 8 threads
BANK_ROUTE_THREADS := 8
BANK_FINAL ?= build/amu_bank/final
BANK_REPORTS ?= build/amu_bank/reports
BANK_ABSTRACT ?= build/amu_bank/abstract
BANK_CORNERS := slow typical fast

# Each stage redoes only when its script, the settings or the stage before it changed
define bank_stage
bank_$(1): $(2)
	@mkdir -p $(BANK_WORK)
	$(LAYOUT_STAGE) --stamp $(BANK_WORK)/$(1).stamp \
	  --inputs $(BANK_FLOW)/$(1).tcl $(BANK_FLOW)/settings.tcl $(BANK_SDC_SOURCES) $(3) \
	  --outputs $(4) \
	  -- $(BANK_ENV) $(if $(5),BANK_THREADS=$(5) )$(LAYOUT_TOOL) -no_init -no_splash -threads $(or $(5),$(LAYOUT_THREADS)) -exit \
	  -log $(BANK_WORK)/$(1).log $(BANK_FLOW)/$(1).tcl
endef

$(eval $(call bank_stage,floorplan,$(BANK_NETLIST_TARGET),$(BANK_NETLIST) $(BANK_LAYOUT_SDC),$(BANK_WORK)/1_floorplan.odb))
$(eval $(call bank_stage,scan_swap,bank_floorplan,$(BANK_WORK)/1_floorplan.odb,$(BANK_WORK)/2_scan_swap.odb))
$(eval $(call bank_stage,macros,bank_scan_swap,$(BANK_WORK)/2_scan_swap.odb,$(BANK_WORK)/3_macros.odb))
$(eval $(call bank_stage,pins,bank_macros,$(BANK_WORK)/3_macros.odb,$(BANK_WORK)/4_pins.odb))
$(eval $(call bank_stage,taps,bank_pins,$(BANK_WORK)/4_pins.odb,$(BANK_WORK)/5_taps.odb))
$(eval $(call bank_stage,grid,bank_taps,$(BANK_WORK)/5_taps.odb,$(BANK_WORK)/6_grid.odb))
$(eval $(call bank_stage,global_place,bank_grid,$(BANK_WORK)/6_grid.odb $(BANK_LAYOUT_SDC) $(BANK_FLOW)/scan_stitch.tcl,$(BANK_WORK)/7_global_place.odb $(BANK_WORK)/scan_chains.txt))
$(eval $(call bank_stage,spares,bank_global_place,$(BANK_WORK)/7_global_place.odb flow/common/spares.tcl,$(BANK_WORK)/7_spares.odb $(BANK_WORK)/spare_groups.txt))
$(eval $(call bank_stage,detail_place,bank_spares,$(BANK_WORK)/7_spares.odb,$(BANK_WORK)/8_detail_place.odb $(BANK_WORK)/8_detail_place.def $(BANK_WORK)/placed.def))
$(eval $(call bank_stage,report,bank_detail_place,$(BANK_WORK)/8_detail_place.odb $(BANK_LAYOUT_SDC),$(BANK_WORK)/placed_timing.rpt))

$(eval $(call bank_stage,cts,bank_detail_place,$(BANK_WORK)/8_detail_place.odb $(BANK_LAYOUT_SDC) $(BANK_FLOW)/scan_tree_stitch.tcl,$(BANK_WORK)/10_cts.odb $(BANK_WORK)/scan_chains_tree.txt,$(BANK_ROUTE_THREADS)))
$(eval $(call bank_stage,repair,bank_cts,$(BANK_WORK)/10_cts.odb $(BANK_LAYOUT_SDC),$(BANK_WORK)/11_repair.odb,$(BANK_ROUTE_THREADS)))
$(eval $(call bank_stage,global_route,bank_repair,$(BANK_WORK)/11_repair.odb,$(BANK_WORK)/12_global_route.odb,$(BANK_ROUTE_THREADS)))
$(eval $(call bank_stage,route,bank_global_route,$(BANK_WORK)/12_global_route.odb,$(BANK_WORK)/13_route.odb,$(BANK_ROUTE_THREADS)))
$(eval $(call bank_stage,finish,bank_route,$(BANK_WORK)/13_route.odb,$(BANK_WORK)/14_finish.odb $(BANK_FINAL)/amu_bank.odb $(BANK_FINAL)/amu_bank.def $(BANK_FINAL)/amu_bank.v,$(BANK_ROUTE_THREADS)))
$(eval $(call bank_stage,reports,bank_finish,$(BANK_FINAL)/amu_bank.odb $(BANK_LAYOUT_SDC),$(BANK_REPORTS)/timing.rpt,$(BANK_ROUTE_THREADS)))

# Each corner's timing view is written in a session of its own, with only that corner's libraries loaded
bank_views: bank_finish
	@mkdir -p $(BANK_ABSTRACT)
	for corner in $(BANK_CORNERS); do \
	  $(LAYOUT_STAGE) --stamp $(BANK_WORK)/views_$$corner.stamp \
	    --inputs $(BANK_FLOW)/views.tcl $(BANK_FLOW)/settings.tcl $(BANK_FINAL)/amu_bank.odb constraints \
	    --outputs $(BANK_ABSTRACT)/amu_bank_$$corner.lib $(BANK_ABSTRACT)/amu_bank_$${corner}_clock.txt \
	    -- $(BANK_ENV) BANK_THREADS=$(BANK_ROUTE_THREADS) BANK_VIEW_CORNER=$$corner \
	    $(LAYOUT_TOOL) -no_init -no_splash -threads $(BANK_ROUTE_THREADS) -exit \
	    -log $(BANK_WORK)/views_$$corner.log $(BANK_FLOW)/views.tcl || exit 1; \
	done

# The cells' GDS and the DEF are merged by KLayout, since the flow's database holds no layout of the cells
bank_gds: bank_finish
	$(LAYOUT_STAGE) --stamp $(BANK_WORK)/gds.stamp \
	  --inputs flow/common/merge_gds.py $(BANK_FINAL)/amu_bank.def \
	  --outputs $(BANK_FINAL)/amu_bank.gds \
	  -- $(PYTHON_EXE) flow/common/merge_gds.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --def $(BANK_FINAL)/amu_bank.def --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --allow-empty 'fakeregfile.*' --top amu_bank --out $(BANK_FINAL)/amu_bank.gds

bank_routed_picture: bank_finish
	$(LAYOUT_STAGE) --stamp $(BANK_WORK)/routed_picture.stamp \
	  --inputs $(BANK_FLOW)/routed_picture.tcl $(BANK_FINAL)/amu_bank.def \
	  --outputs doc/images/amu_bank_routed.png \
	  -- env BANK_FINAL=$(BANK_FINAL) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit $(BANK_FLOW)/routed_picture.tcl

# The top reads the routed bank's abstract
bank_abstract: bank_finish bank_views

bank_routed: bank_reports bank_views bank_abstract bank_gds bank_routed_picture

# The picture comes from the DEF, since the viewer cannot read this flow's database
bank_picture: bank_detail_place
	$(LAYOUT_STAGE) --stamp $(BANK_WORK)/picture.stamp \
	  --inputs $(BANK_FLOW)/picture.tcl $(BANK_WORK)/placed.def \
	  --outputs doc/images/amu_bank_placed.png \
	  -- $(BANK_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(BANK_FLOW)/picture.tcl

bank_check: bank_detail_place
	python3 scripts/check_floorplan.py $(BANK_WORK)/placed.def \
	  --settings $(BANK_FLOW)/settings.tcl --chains $(BANK_WORK)/scan_chains.txt

bank_layout: bank_report bank_picture bank_check

.PHONY: $(addprefix bank_,$(BANK_STAGES)) bank_check bank_layout bank_routed
