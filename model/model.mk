# ----------------------------------------------------------------------------
# model.mk
# Protocol model checks, run by make model outside CI
# ----------------------------------------------------------------------------

MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16
MODEL_NAMES   := messages pipeline

# The message model has no clock, so a state without an enabled rule is a
# deadlock. The cycle model always has its clock rule and bounds every wait
# with assertions instead.
$(MODEL_BUILD)/messages.c: MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/pipeline.c: MODEL_DEADLOCK := off

.PHONY: model
model: $(MODEL_BUILD)/DONE

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error; its log keeps the trace.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	./$< > $@.tmp 2>&1; status=$$?; \
	echo "run time: $$(( $$(date +%s) - start )) s" >> $@.tmp; \
	mv $@.tmp $@; \
	grep -E "states, .* rules fired|run time" $@; \
	if [ $$status -ne 0 ]; then \
		grep -A3 "error trace for\|violated" $@ | head -8; \
		echo "$* model failed, trace in $@"; \
		exit 1; \
	fi

$(MODEL_BUILD)/DONE: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
	@summary="model pass:"; \
	for name in $(MODEL_NAMES); do \
		states=$$(grep -oE "[0-9]+ states, " $(MODEL_BUILD)/$$name.log | grep -oE "[0-9]+"); \
		seconds=$$(grep -oE "run time: [0-9]+" $(MODEL_BUILD)/$$name.log | grep -oE "[0-9]+"); \
		summary="$$summary $$name $$states states $$seconds s,"; \
	done; \
	echo "$${summary%,}" > $@; \
	cat $@
