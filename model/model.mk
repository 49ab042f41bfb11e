# Murphi models of the DRAM command protocol and of the activate loop

MODEL_BUILD := build/model
MODELS := ddr3_protocol act_pipeline

# one thread, so a run's time does not depend on the machine's load
RUMUR_FLAGS := --threads 1 --pack-state off --deadlock-detection stuck
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_SECONDS := 300

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run fails on an error trace, on a time-out and on a missing summary line.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -A2 "error trace" $(MODEL_BUILD)/$*.log; tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
