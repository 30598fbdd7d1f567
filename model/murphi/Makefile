BUILD ?= ../../build/murphi
THREADS ?= 4
MODELS = padl_dl_messages padl_tx_pipeline

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --deadlock-detection stuck --colour off

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on any error, and timeout ends a run past five minutes with 124
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout 300 $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: over five minutes"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -v "states explored\|liveness constraints" $(BUILD)/$*.log | tail -60; exit 1; fi
	grep -q "No error found" $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
