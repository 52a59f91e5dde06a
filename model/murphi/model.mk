# ordering models, run by rumur outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := merge_messages merge_pipeline
MODEL_FAULTS := $(basename $(notdir $(wildcard $(MODEL_SOURCE)/faults/*.patch)))
MODEL_RUMUR_FLAGS := --threads 2 --deadlock-detection stuck
MODEL_FAULT_FLAGS := --threads 1 --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_TIMEOUT := 300

.PHONY: model model-faults
.PRECIOUS: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

model: $(addprefix model-run-,$(MODEL_NAMES))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

$(MODEL_BUILD)/%: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@.c $<
	cc $(MODEL_CFLAGS) -o $@ $@.c

# a run that times out, crashes or prints no verdict fails
model-run-%: $(MODEL_BUILD)/%
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -h "cover\|states, .* rules fired" $<.log; \
	echo "$*: $$((end - start)) s, exit status $$status, log $<.log"; \
	test $$status -eq 0 && grep -q "No error found" $<.log

# every fault must be caught, and by the property named in its patch; one
# thread gives the shortest counterexample and the same one on every run
model-fault-%: $(MODEL_SOURCE)/faults/%.patch
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@rm -rf $(MODEL_BUILD)/faults/$*
	@mkdir -p $(MODEL_BUILD)/faults/$*
	@cp $(MODEL_SOURCE)/*.m $(MODEL_BUILD)/faults/$*/
	patch -s -p1 -d $(MODEL_BUILD)/faults/$* < $<
	@cd $(MODEL_BUILD)/faults/$* && \
	name=$$(sed -n 's|^+++ b/\(.*\)\.m$$|\1|p' $(abspath $<) | head -n 1); \
	expect=$$(sed -n 's/^expect: //p' $(abspath $<)); \
	rumur $(MODEL_FAULT_FLAGS) --output $$name.c $$name.m && \
	cc $(MODEL_CFLAGS) -o $$name $$name.c || exit 1; \
	timeout $(MODEL_TIMEOUT) ./$$name > $$name.log 2>&1; status=$$?; \
	sed -n '/error trace for the error/,/End of the error trace/p' $$name.log | grep -E '^(Startstate|Rule)' | sed 's/ fired\.$$//'; \
	grep -F -m 1 "$$expect" $$name.log; \
	echo "$*: exit status $$status, log $(MODEL_BUILD)/faults/$*/$$name.log"; \
	test $$status -eq 1 && grep -q -F "$$expect" $$name.log
