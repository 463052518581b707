RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -std=c11 -O2 -mcx16 -pthread
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../build/model

MODELS = messages pipeline

messages_FAULTS = MATCH_WORD FP_HOLD DRAIN_CACHE_PATH STAGE_CREDIT CREDIT_RESTART
pipeline_FAULTS = FILLS_FIRST FP_HOLD WB_SEARCH PATH_RESERVE WB_RESERVE

.PHONY: model faults clean

model: $(MODELS:%=$(BUILD)/%.log)

# a run passes only on the verifier's own verdict, within the time limit
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp 2>&1 || (tail -n 40 $@.tmp; exit 1)
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states, " $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD):
	mkdir -p $@

# each rule switched off must give an error; the write buffer
# overflow needs a fourth atomic
faults: | $(BUILD)
	@for pair in $(foreach m,$(MODELS),$(foreach r,$($(m)_FAULTS),$(m):$(r))); do \
	    model=$${pair%%:*}; \
	    rule=$${pair#*:}; \
	    name=$(BUILD)/$${model}_no_$$rule; \
	    case $$rule in WB_RESERVE) size='s/^  ATOMICS: 3;/  ATOMICS: 4;/';; *) size='';; esac; \
	    sed "s/^  $$rule: true;/  $$rule: false;/; $$size" $$model.m > $$name.m; \
	    $(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $$name.c $$name.m > /dev/null || exit 1; \
	    $(CC) $(CFLAGS) -o $$name $$name.c || exit 1; \
	    timeout $(LIMIT) $$name > $$name.log 2>&1; \
	    if ! grep -q "error trace for the error" $$name.log; then echo "$$model without $$rule: no error found"; exit 1; fi; \
	    echo "$$model without $$rule: $$(grep -A2 'error trace for the error' $$name.log | grep -v '^[[:space:]]*$$' | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
