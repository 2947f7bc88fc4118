# Release proofs

PYTHON ?= python3
PROOFS_WORK ?= build/proofs
PROOF_TIMEOUT ?= 3600
PROOF_FAULT_DEPTH ?= 5
PROOF_THREADS ?= 2
PROVE = $(PYTHON) proofs/prove.py --timeout $(PROOF_TIMEOUT) --threads $(PROOF_THREADS)

# Sources in compile order
PROOF_GATE := rtl/lib/amu_clock_gate.sv sim/ICGx2_ASAP7_75t_L.sv
PROOF_SRAM := rtl/lib/amu_sram_128x64.sv $(PROOF_GATE) sim/fakeregfile_128x64.sv
PROOF_BANK_SOURCES := rtl/bank/amu_bank.sv rtl/bank/amu_bank_alu.sv rtl/bank/amu_bank_lock.sv \
  rtl/bank/amu_bank_memory.sv rtl/bank/amu_bank_response.sv rtl/bank/amu_bank_wait.sv $(PROOF_SRAM)
PROOF_TOP_SOURCES := rtl/top/amu_top.sv rtl/top/amu_ahb_slave.sv rtl/top/amu_bank_arbiter.sv \
  rtl/top/amu_config_pipe.sv rtl/top/amu_event_pipe.sv rtl/top/amu_output_arbiter.sv rtl/top/amu_port_buffer.sv \
  rtl/top/amu_response_buffer.sv rtl/top/amu_round_robin.sv rtl/lib/amu_reset_sync.sv

# The register file model of the testbench reports to a monitor package of queues, which the formal front end
# cannot elaborate, so the revised side reads release 1.2's model, whose storage and read statements are the same.
PROOF_MODEL := --replace sim/fakeregfile_128x64.sv=proofs/release_1_2/sim/fakeregfile_128x64.sv

# Revision 2 answers an owner's acquire of its own held line and a read of the ID register differently on purpose,
# so the bank's and the top's proofs keep those two cases out and compare all else with release 1.1.
PROOF_NO_OWNER_ACQUIRE := --assume '(not (and [gold.u_lock.attempt] (= [gold.u_lock.host] [gold.u_lock.owner])))'
PROOF_NO_ID_READ := --assume '(not (= [gold.u_ahb_slave.data_address] (_ bv0 10)))'

# Options of the top's gated registers
# Where a gate holds a register's only load condition, an open test enable loads it on every edge, so those
# proofs hold scan_en low. Where a gated register keeps its power-up value until it is first loaded, the
# proof starts in reset.
PROOF_RESET := --reset reset_active
PROOF_SCAN_OFF := --tie scan_en=0
PROOF_TAIL := --compare-when tail_bank=tail_valid --compare-when tail_header=tail_valid \
  --compare-when tail_operand=tail_valid

# Define a proof: module, sources, options
PROOF_MODULES :=
define release_proof
PROOF_MODULES += $(1)
PROOF_SOURCES_$(1) := $(2)
PROOF_OPTIONS_$(1) := $(3)
.PHONY: prove-$(1)
prove-$(1):
	$$(PROVE) $(1) $(2) --work $$(PROOFS_WORK) $(3)
endef

PROOF_TOP_OPTIONS := --depth 2 --black-box amu_bank $(PROOF_RESET) $(PROOF_SCAN_OFF) $(PROOF_TAIL) $(PROOF_MODEL)

# Changed modules, one a line
$(eval $(call release_proof,amu_sram_128x64,$(PROOF_SRAM),$(PROOF_MODEL)))
$(eval $(call release_proof,amu_bank_memory,rtl/bank/amu_bank_memory.sv $(PROOF_SRAM),$(PROOF_MODEL)))
$(eval $(call release_proof,amu_bank,rtl/amu_pkg.sv $(PROOF_BANK_SOURCES),$(PROOF_MODEL) $(PROOF_NO_OWNER_ACQUIRE)))
$(eval $(call release_proof,amu_bank_arbiter,rtl/amu_pkg.sv rtl/top/amu_bank_arbiter.sv rtl/top/amu_round_robin.sv $(PROOF_GATE),--depth 2 $(PROOF_RESET)))
$(eval $(call release_proof,amu_port_buffer,rtl/amu_pkg.sv rtl/top/amu_port_buffer.sv $(PROOF_GATE),--depth 2 $(PROOF_RESET) $(PROOF_SCAN_OFF) $(PROOF_TAIL)))
$(eval $(call release_proof,amu_response_buffer,rtl/amu_pkg.sv rtl/top/amu_response_buffer.sv $(PROOF_GATE),$(PROOF_SCAN_OFF)))
$(eval $(call release_proof,amu_top,rtl/amu_pkg.sv $(PROOF_TOP_SOURCES) $(PROOF_BANK_SOURCES),$(PROOF_TOP_OPTIONS) $(PROOF_NO_ID_READ)))

.PHONY: prove-release
prove-release: $(addprefix prove-,$(PROOF_MODULES))
	@echo "prove-release: $(words $(PROOF_MODULES)) proofs closed"

# Define a proof's bad input: module, the source it replaces, the bad copy, depth searched at the ports
PROOF_FAULTS :=
define release_fault
PROOF_FAULTS += $(1)
.PHONY: prove-fault-$(1)
prove-fault-$(1):
	$$(PROVE) $(1) $$(PROOF_SOURCES_$(1)) --work $$(PROOFS_WORK)/faults $$(PROOF_OPTIONS_$(1)) \
	  --replace $(2)=tests/cases/prove_$(3).sv --expect-counterexample --depth $$(PROOF_FAULT_DEPTH) --port-depth $(4)
endef

# Bad inputs, one a line
$(eval $(call release_fault,amu_sram_128x64,rtl/lib/amu_sram_128x64.sv,sram_write_gate_on_read,4))
$(eval $(call release_fault,amu_bank_memory,rtl/bank/amu_bank_memory.sv,bank_memory_lock_not_cleared,4))
# The bank's ports are not searched, because z3 spends over half an hour on each step of the whole bank.
$(eval $(call release_fault,amu_bank,rtl/lib/amu_sram_128x64.sv,sram_write_gate_on_read,0))
$(eval $(call release_fault,amu_bank_arbiter,rtl/top/amu_bank_arbiter.sv,bank_arbiter_link_gate_without_loaded,4))
$(eval $(call release_fault,amu_port_buffer,rtl/top/amu_port_buffer.sv,port_buffer_head_gate_without_empty,4))
$(eval $(call release_fault,amu_response_buffer,rtl/top/amu_response_buffer.sv,response_buffer_entry_gate_without_select,4))
$(eval $(call release_fault,amu_top,rtl/top/amu_top.sv,top_response_test_enable_on_valid,8))

# Without its assumption the top's proof must find revision 2's ID read
PROOF_FAULTS += amu_top_id_read
.PHONY: prove-fault-amu_top_id_read
prove-fault-amu_top_id_read:
	$(PROVE) amu_top $(PROOF_SOURCES_amu_top) --work $(PROOFS_WORK)/faults_id_read $(PROOF_TOP_OPTIONS) \
	  --expect-counterexample --depth $(PROOF_FAULT_DEPTH) --port-depth 4

.PHONY: prove-release-faults
prove-release-faults: $(addprefix prove-fault-,$(PROOF_FAULTS))
	@echo "prove-release-faults: every proof failed on its bad copy with a counterexample"

# Check the enable model of the clock gates against their latch model, in bounded runs of half cycles
PROOF_GATE_MODELS :=
define gate_model
PROOF_GATE_MODELS += $(1)
.PHONY: prove-gate-model-$(1)
prove-gate-model-$(1):
	$$(PROVE) $(1) $$(PROOF_SOURCES_$(1)) --work $$(PROOFS_WORK)/gate_model --gate-model $(2)
endef

$(eval $(call gate_model,amu_sram_128x64,8))
$(eval $(call gate_model,amu_bank_arbiter,20))
$(eval $(call gate_model,amu_port_buffer,20))

.PHONY: prove-gate-model
prove-gate-model: $(addprefix prove-gate-model-,$(PROOF_GATE_MODELS))
	@echo "prove-gate-model: the enable model agrees with the latch model in $(words $(PROOF_GATE_MODELS)) modules"

# Modules changed for the 1.000 ns grade, proved against release 1.2: module, sources, options
# The port buffer's head gate now opens only on a load, so with scan_en high it loads on every edge, where
# release 1.2 held it; the proof holds scan_en low and starts in reset, as release 1.2's did.
GRADE_MODULES :=
define grade_proof
GRADE_MODULES += $(1)
GRADE_SOURCES_$(1) := $(2)
GRADE_OPTIONS_$(1) := --reference $(CURDIR)/proofs/release_1_2 $(3)
.PHONY: prove-grade-$(1)
prove-grade-$(1):
	$$(PROVE) $(1) $(2) --work $$(PROOFS_WORK)/grade $$(GRADE_OPTIONS_$(1))
endef

$(eval $(call grade_proof,amu_port_buffer,rtl/amu_pkg.sv rtl/top/amu_port_buffer.sv $(PROOF_GATE),--depth 2 $(PROOF_RESET) $(PROOF_SCAN_OFF)))

.PHONY: prove-grade
prove-grade: $(addprefix prove-grade-,$(GRADE_MODULES))
	@echo "prove-grade: $(words $(GRADE_MODULES)) proofs against release 1.2 closed"

# Each grade proof on a bad copy: module, the source it replaces, the bad copy, depth searched at the ports
GRADE_FAULTS :=
define grade_fault
GRADE_FAULTS += $(1)
.PHONY: prove-grade-fault-$(1)
prove-grade-fault-$(1):
	$$(PROVE) $(1) $$(GRADE_SOURCES_$(1)) --work $$(PROOFS_WORK)/grade_faults $$(GRADE_OPTIONS_$(1)) \
	  --replace $(2)=tests/cases/prove_$(3).sv --expect-counterexample --depth $$(PROOF_FAULT_DEPTH) --port-depth $(4)
endef

$(eval $(call grade_fault,amu_port_buffer,rtl/top/amu_port_buffer.sv,port_buffer_head_from_tail_on_grant,4))

.PHONY: prove-grade-faults
prove-grade-faults: $(addprefix prove-grade-fault-,$(GRADE_FAULTS))
	@echo "prove-grade-faults: every grade proof failed on its bad copy with a counterexample"

# Sources of earlier releases, rewritten from the release commits
.PHONY: release-sources check-release-sources
release-sources:
	$(PYTHON) proofs/reference.py
	$(PYTHON) proofs/reference.py --release 1.2

check-release-sources:
	$(PYTHON) proofs/reference.py --check
	$(PYTHON) proofs/reference.py --release 1.2 --check
