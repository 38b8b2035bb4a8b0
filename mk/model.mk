# Protocol models: rumur generates a verifier, cc builds it, the run must end clean

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := psb_messages psb_allocator_pipe
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model
.SECONDARY:
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_NAMES)))

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck --colour off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any error line fails the target.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	timeout $(MODEL_TIMEOUT) stdbuf -oL $< > $(MODEL_DIR)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $*: verifier failed or timed out"; exit 1; }
	@grep -q "No error found" $(MODEL_DIR)/$*.log || \
	  { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $*: no clean result"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tee $@
