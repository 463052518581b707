RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -std=c11 -O2 -mcx16 -pthread
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../build/model
RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck --counterexample-trace diff

MODELS = messages pipeline

messages_FAULTS = MATCH_WORD WRITE_HOLD DRAIN_CACHE_PATH STAGE_CREDIT CREDIT_RESTART
pipeline_FAULTS = FILLS_FIRST WB_SEARCH FP_WAIT WRITE_HOLD READ_SPACE RSP_BUFFER \
                  WRITE_RESERVE WB_RESERVE READ_AFTER_WRITE SAME_CYCLE_WRITE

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
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@

# Each rule switched off must give an error. Some faults need another size to show: a write
# buffer overflow and a read passing a write need a fourth atomic, and the write queue is cut to
# one place so that three results can overflow it.
faults: | $(BUILD)
	@for pair in $(foreach m,$(MODELS),$(foreach r,$($(m)_FAULTS),$(m):$(r))); do \
	    model=$${pair%%:*}; \
	    rule=$${pair#*:}; \
	    name=$(BUILD)/$${model}_no_$$rule; \
	    case $$pair in \
	        pipeline:WB_RESERVE) size='s/^  ATOMICS: 3;/  ATOMICS: 4;/; s/^  WB_SLOTS: 3;/  WB_SLOTS: 1;/';; \
	        pipeline:READ_AFTER_WRITE|pipeline:SAME_CYCLE_WRITE) size='s/^  ATOMICS: 3;/  ATOMICS: 4;/';; \
	        pipeline:WRITE_RESERVE) size='s/^  WRITE_PLACES: 3;/  WRITE_PLACES: 1;/';; \
	        *) size='';; \
	    esac; \
	    sed "s/^  $$rule: true;/  $$rule: false;/; $$size" $$model.m > $$name.m; \
	    $(RUMUR) $(RUMURFLAGS) --output $$name.c $$name.m > /dev/null || exit 1; \
	    $(CC) $(CFLAGS) -o $$name $$name.c || exit 1; \
	    timeout $(LIMIT) $$name > $$name.log 2>&1; \
	    if ! grep -q "error trace for the error" $$name.log; then echo "$$model without $$rule: no error found"; exit 1; fi; \
	    echo "$$model without $$rule: $$(grep -A2 'error trace for the error' $$name.log | grep -v '^[[:space:]]*$$' | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
