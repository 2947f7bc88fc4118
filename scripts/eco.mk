# Revision 2 as an ECO on release 1.3's routed databases

ECO_PATCH ?= eco/revision_2.patch
ECO_SRC := build/eco/src

.PHONY: eco-source
eco-source:
	@mkdir -p build/eco
	$(PYTHON) scripts/stage.py --stamp build/eco/source.stamp \
	  --inputs scripts/eco_source.py $(ECO_PATCH) rtl tb model tests sim \
	  --outputs $(ECO_SRC)/rtl/amu_pkg.sv $(ECO_SRC)/tb/amu_tb.sv \
	  -- $(PYTHON) scripts/eco_source.py --patch $(ECO_PATCH) --out $(ECO_SRC)

# Close-up pictures of the ECO's cells and nets on the routed levels
.PHONY: eco-pictures
eco-pictures:
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  MACRO_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef" ECO_DEF=build/amu_bank_eco/final/amu_bank.def \
	  ECO_PICTURE=doc/images/amu_bank_eco.png ECO_PICTURE_MARGIN=5 \
	  openroad -no_init -no_splash -gui -exit flow/common/eco_picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  MACRO_LEFS="build/amu_bank_eco/abstract/amu_bank.lef" ECO_DEF=build/amu_top_eco/final/amu_top.def \
	  ECO_PICTURE=doc/images/amu_top_eco.png ECO_PICTURE_MARGIN=8 \
	  openroad -no_init -no_splash -gui -exit flow/common/eco_picture.tcl
