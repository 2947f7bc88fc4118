# Bank layout stages

LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 4
LAYOUT_STAGE := python3 scripts/stage.py
BANK_FLOW := flow/amu_bank
BANK_NETLIST ?= build/amu_bank/synth/amu_bank.v
BANK_NETLIST_TARGET ?= synth-bank
BANK_LAYOUT_SDC ?= constraints/amu_bank_flow.sdc
BANK_WORK ?= build/amu_bank/layout
BANK_ENV = env BANK_NETLIST=$(BANK_NETLIST) BANK_SDC=$(BANK_LAYOUT_SDC) BANK_WORK=$(BANK_WORK) \
  BANK_THREADS=$(LAYOUT_THREADS)

BANK_STAGES := floorplan scan_swap macros pins taps grid global_place detail_place report picture

# Each stage redoes only when its script, the settings or the stage before it changed
define bank_stage
bank_$(1): $(2)
	@mkdir -p $(BANK_WORK)
	$(LAYOUT_STAGE) --stamp $(BANK_WORK)/$(1).stamp \
	  --inputs $(BANK_FLOW)/$(1).tcl $(BANK_FLOW)/settings.tcl $(3) \
	  --outputs $(4) \
	  -- $(BANK_ENV) $(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit \
	  -log $(BANK_WORK)/$(1).log $(BANK_FLOW)/$(1).tcl
endef

$(eval $(call bank_stage,floorplan,$(BANK_NETLIST_TARGET),$(BANK_NETLIST) $(BANK_LAYOUT_SDC),$(BANK_WORK)/1_floorplan.odb))
$(eval $(call bank_stage,scan_swap,bank_floorplan,$(BANK_WORK)/1_floorplan.odb,$(BANK_WORK)/2_scan_swap.odb))
$(eval $(call bank_stage,macros,bank_scan_swap,$(BANK_WORK)/2_scan_swap.odb,$(BANK_WORK)/3_macros.odb))
$(eval $(call bank_stage,pins,bank_macros,$(BANK_WORK)/3_macros.odb,$(BANK_WORK)/4_pins.odb))
$(eval $(call bank_stage,taps,bank_pins,$(BANK_WORK)/4_pins.odb,$(BANK_WORK)/5_taps.odb))
$(eval $(call bank_stage,grid,bank_taps,$(BANK_WORK)/5_taps.odb,$(BANK_WORK)/6_grid.odb))
$(eval $(call bank_stage,global_place,bank_grid,$(BANK_WORK)/6_grid.odb $(BANK_LAYOUT_SDC) $(BANK_FLOW)/scan_stitch.tcl,$(BANK_WORK)/7_global_place.odb $(BANK_WORK)/scan_chains.txt))
$(eval $(call bank_stage,detail_place,bank_global_place,$(BANK_WORK)/7_global_place.odb,$(BANK_WORK)/8_detail_place.odb $(BANK_WORK)/8_detail_place.def $(BANK_WORK)/placed.def))
$(eval $(call bank_stage,report,bank_detail_place,$(BANK_WORK)/8_detail_place.odb $(BANK_LAYOUT_SDC),$(BANK_WORK)/placed_timing.rpt))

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

.PHONY: $(addprefix bank_,$(BANK_STAGES)) bank_check bank_layout
