# Protocol models

BUILD := ../build/model
RUMUR_FLAGS := --threads 4
CFLAGS := -O2 -mcx16 -pthread
TIME_LIMIT := 300

# The join model ends in a quiet state once every request is released
RUMUR_FLAGS_join := --deadlock-detection off

model: check-join check-pick

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) $(RUMUR_FLAGS_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $<

# Run one verifier and fail on an error, a time-out or a search cut short
check-%: $(BUILD)/%
	@echo "model $*: searching (limit $(TIME_LIMIT) s)"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.out 2>&1 || { grep -a -v "explored\|proved" $(BUILD)/$*.out | tail -40; echo "model $*: FAIL"; exit 1; }
	@grep -a -q "No error found" $(BUILD)/$*.out || { tail -20 $(BUILD)/$*.out; echo "model $*: FAIL (search unfinished)"; exit 1; }
	@grep -a -A2 "State Space Explored" $(BUILD)/$*.out | tail -1
	@echo "model $*: PASS"

clean:
	rm -rf $(BUILD)

.PHONY: model clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%
