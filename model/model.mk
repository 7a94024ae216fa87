MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --counterexample-trace diff

.PHONY: model
model: $(MODEL_BUILD)/handoff_messages.log $(MODEL_BUILD)/handoff_pipeline.log

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the log is written under another name first so that a failed or timed-out
# run leaves no log that make would take as up to date
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
