# Top layout stages

TOP_NETLIST ?= build/amu_top/synth/amu_top.v
TOP_LAYOUT_SDC ?= constraints/amu_top_flow.sdc
TOP_BANK_LEF ?= build/amu_bank/abstract/amu_bank.lef
TOP_BANK_LIB ?=
TOP_LAYOUT ?= build/amu_top/layout
TOP_REPORTS ?= build/amu_top/reports
TOP_BUMPS ?= flow/amu_top/bumps.txt
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

TOP_BANK_DB ?= build/amu_bank/layout/8_detail_place.odb
TOP_BANK_ABSTRACT ?= build/amu_bank/abstract

TOP_ENV = env PLATFORM_DIR=$(TOP_PLATFORM) FLOW_DIR=flow/amu_top \
  NETLIST=$(TOP_NETLIST) SDC=$(TOP_LAYOUT_SDC) BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) \
  RESULTS_DIR=$(TOP_LAYOUT) REPORTS_DIR=$(TOP_REPORTS) BUMPS=$(TOP_BUMPS)
TOP_LAYPNR = laypnr -threads 4 -no_splash -exit
TOP_STAGE = scripts/stage.py --stamp $(TOP_LAYOUT)/$(1).stamp \
  --inputs $(2) flow/amu_top/libraries.tcl flow/amu_top/$(3).tcl \
  --outputs $(TOP_LAYOUT)/$(1).odb $(TOP_LAYOUT)/$(1).def \
  -- $(TOP_ENV) $(TOP_LAYPNR) -log $(TOP_LAYOUT)/$(1).log flow/amu_top/$(3).tcl

.PHONY: top_floorplan top_banks top_pins top_taps top_grid top_scan top_global top_place top_route top_picture top_layout bank_abstract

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

top_scan: top_grid
	$(call TOP_STAGE,6_scan,$(TOP_LAYOUT)/5_grid.odb,scan)

top_global: top_scan
	$(call TOP_STAGE,7_global,$(TOP_LAYOUT)/6_scan.odb flow/amu_top/stitch.tcl,global)

top_place: top_global
	$(call TOP_STAGE,8_place,$(TOP_LAYOUT)/7_global.odb,place)

top_route: top_place
	$(call TOP_STAGE,9_route,$(TOP_LAYOUT)/8_place.odb,reports)

top_picture: top_route
	scripts/stage.py --stamp $(TOP_LAYOUT)/picture.stamp \
	  --inputs $(TOP_LAYOUT)/8_place.def flow/amu_top/picture.tcl \
	  --outputs doc/images/amu_top_placed.png \
	  -- env QT_QPA_PLATFORM=offscreen $(TOP_ENV) openroad -no_splash -threads 4 -exit flow/amu_top/picture.tcl

top_layout: top_picture

bank_abstract: bank_detail_place
	mkdir -p $(TOP_BANK_ABSTRACT)
	scripts/stage.py --stamp $(TOP_BANK_ABSTRACT)/abstract.stamp \
	  --inputs $(TOP_BANK_DB) flow/amu_bank/abstract.tcl \
	  --outputs $(TOP_BANK_ABSTRACT)/amu_bank.lef \
	  -- env PLATFORM_DIR=$(TOP_PLATFORM) BANK_DB=$(TOP_BANK_DB) ABSTRACT_DIR=$(TOP_BANK_ABSTRACT) \
	  $(TOP_LAYPNR) -log $(TOP_BANK_ABSTRACT)/abstract.log flow/amu_bank/abstract.tcl
