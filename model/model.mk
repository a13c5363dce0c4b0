MODEL_NAMES := gather dispatch
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .pass,$(MODEL_NAMES)))

$(MODEL_OUT)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a verifier that errs, crashes or runs out of time fails the target
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	@rm -f $@
	@timeout $(MODEL_SECONDS) $< > $(MODEL_OUT)/$*.log 2>&1 || { grep -v "^	 thread" $(MODEL_OUT)/$*.log | tail -60; echo "model $*: FAIL"; exit 1; }
	@grep -q "No error found" $(MODEL_OUT)/$*.log || { echo "model $*: no verdict in $(MODEL_OUT)/$*.log"; exit 1; }
	@echo "model $*: $$(grep -h 'states, .* rules fired' $(MODEL_OUT)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	@touch $@

.PHONY: model
