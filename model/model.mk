# Murphi models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_SOURCES := model/murphi/lock_rules.m model/murphi/bank_pipeline.m
MODEL_NAMES := $(notdir $(MODEL_SOURCES:.m=))

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))
	@echo "model: all models passed"

# generate and compile one verifier
$(MODEL_DIR)/%: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $*"
	rumur --deadlock-detection stuck --set-capacity 4294967296 --threads $(MODEL_THREADS) --output $@.c $<
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# run one verifier and keep its log
# The pipe hides the verifier's exit code, so the pass is taken from the log.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_DIR)/%
	@echo "model: checking $*"
	@timeout $(MODEL_TIME_LIMIT) ./$< | tee $(MODEL_DIR)/$*.log | grep --line-buffered -v "liveness constraints"
	@grep -q "No error found" $(MODEL_DIR)/$*.log
	@echo "model: $* passed"
