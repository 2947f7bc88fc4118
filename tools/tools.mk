# Synthesis and equivalence

SYNTH_VT ?= LVT
STAGE = python3 scripts/stage.py

RTL_PACKAGE = rtl/amu_pkg.sv
BANK_SOURCES = $(RTL_PACKAGE) $(sort $(wildcard rtl/lib/*.sv) $(wildcard rtl/bank/*.sv))
TOP_SOURCES = $(BANK_SOURCES) $(sort $(wildcard rtl/top/*.sv))
BANK_SDC = constraints/amu_bank_func.sdc constraints/amu_bank_common.sdc constraints/margins.sdc
TOP_SDC = constraints/amu_top_func.sdc constraints/amu_top_common.sdc constraints/margins.sdc

BANK_SYNTH = build/amu_bank/synth
TOP_SYNTH = build/amu_top/synth

# Netlist that equiv-bank proves, the synthesized one unless a layout gives another
BANK_EQUIV_NETLIST ?= $(BANK_SYNTH)/amu_bank.v

.PHONY: synth synth-bank synth-top equiv-bank

synth: synth-bank synth-top

# Bank, flat, with the register files as macros
synth-bank:
	@mkdir -p $(BANK_SYNTH)
	$(STAGE) --stamp $(BANK_SYNTH)/synth.stamp \
	  --inputs tools/synth.tcl $(BANK_SDC) /opt/signoff/sdc.tcl $(BANK_SOURCES) \
	  --outputs $(BANK_SYNTH)/amu_bank.v $(BANK_SYNTH)/amu_bank.cells.rpt \
	  -- env SYNTH_VT="$(SYNTH_VT)" gatesyn tools/synth.tcl amu_bank $(BANK_SYNTH) \
	  constraints/amu_bank_func.sdc $(BANK_SOURCES)

# Top, with the bank as a hardened black box
synth-top:
	@mkdir -p $(TOP_SYNTH)
	$(STAGE) --stamp $(TOP_SYNTH)/synth.stamp \
	  --inputs tools/synth.tcl $(TOP_SDC) /opt/signoff/sdc.tcl $(TOP_SOURCES) \
	  --outputs $(TOP_SYNTH)/amu_top.v $(TOP_SYNTH)/amu_top.cells.rpt \
	  -- env SYNTH_VT="$(SYNTH_VT)" gatesyn tools/synth.tcl amu_top $(TOP_SYNTH) \
	  constraints/amu_top_func.sdc $(TOP_SOURCES)

# Bank netlist against its RTL
equiv-bank: synth-bank
	$(STAGE) --stamp build/amu_bank/equiv.stamp \
	  --inputs tools/equiv.sh tools/remove_ports.py tools/amu_bank.equiv.yaml \
	  $(BANK_EQUIV_NETLIST) $(BANK_SYNTH)/stages $(BANK_SOURCES) \
	  -- tools/equiv.sh amu_bank $(BANK_EQUIV_NETLIST) $(BANK_SYNTH)/stages build/amu_bank/equiv \
	  $(BANK_SOURCES)
