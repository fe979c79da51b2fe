# Murphi models of the register file's ordering rules

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

MODELS := messages select_pipeline
VARIANTS := $(foreach m,$(MODELS),$(m) $(m)_r1)

.PHONY: all clean
all: $(addprefix $(BUILD)/,$(addsuffix .result,$(VARIANTS)))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# one reuse latch per bank
$(BUILD)/%_r1.m: %.m | $(BUILD)
	sed 's/REUSE_PER_BANK: 2;/REUSE_PER_BANK: 1;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run cut off by the time limit fails like an error trace does.
$(BUILD)/%.result: $(BUILD)/%.bin
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -v 'states explored' $(BUILD)/$*.log | grep -E 'No error|error\(s\) found|states, ' | sed 's/^[[:space:]]*//' | sed 's/^/$*: /'; \
	if [ $$status -ne 0 ]; then echo "$*: FAIL (exit $$status, log $(BUILD)/$*.log)"; exit 1; fi; \
	echo "$*: PASS" > $@; cat $@

clean:
	rm -rf $(BUILD)
