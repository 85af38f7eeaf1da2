# Ordering models

BUILD := ../build/model
THREADS := 2
TIME_LIMIT := 300
RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS)
CFLAGS := -std=c11 -O2 -mcx16

MODELS := dmc_messages dmc_pick
FAULTS := pick_same_id pick_row_held pick_short_tras messages_slot_reuse
CASES := syntax_error no_end false_pass

.PHONY: all model model-fault model-fault-all model-selftest clean
.SECONDARY:

all: model

model: $(MODELS:%=$(BUILD)/%.pass)

model-fault: $(FAULTS:%=$(BUILD)/%.fail)

# The removed bank hold takes about 280 s to show, close to the limit.
model-fault-all: model-fault $(BUILD)/pick_bank_held.fail

model-selftest: $(CASES:%=$(BUILD)/case_%.refused)

$(BUILD):
	mkdir -p $@

# generate and compile a checker
$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/dmc_%.m: dmc_%.m | $(BUILD)
	cp $< $@

$(BUILD)/dmc_%.pass: $(BUILD)/dmc_% run_checker.sh
	./run_checker.sh pass $< $(TIME_LIMIT)

# broken copies, each with one rule taken out
$(BUILD)/pick_same_id.m: dmc_pick.m | $(BUILD)
	sed '/^function older_read_same_id/,/^end;/s/^  return .*/  return false;/' $< > $@
	! cmp -s $< $@

$(BUILD)/pick_row_held.m: dmc_pick.m | $(BUILD)
	sed '/^function row_held/,/^end;/s/^  return .*/  return false;/' $< > $@
	! cmp -s $< $@

$(BUILD)/pick_bank_held.m: dmc_pick.m | $(BUILD)
	sed '/^function bank_held/,/^end;/s/^  return .*/  return false;/' $< > $@
	! cmp -s $< $@

$(BUILD)/pick_short_tras.m: dmc_pick.m | $(BUILD)
	sed 's/^  T_RAS: 2;/  T_RAS: 1;/' $< > $@
	! cmp -s $< $@

$(BUILD)/messages_slot_reuse.m: dmc_messages.m | $(BUILD)
	sed 's/ & !write_buffer\[e\]\.owned$$//' $< > $@
	! cmp -s $< $@

$(BUILD)/pick_same_id.fail: $(BUILD)/pick_same_id run_checker.sh
	./run_checker.sh fail $< $(TIME_LIMIT) "same-ID reads issued out of arrival order"

$(BUILD)/pick_row_held.fail: $(BUILD)/pick_row_held run_checker.sh
	./run_checker.sh fail $< $(TIME_LIMIT) "oldest entry starved"

$(BUILD)/pick_bank_held.fail: $(BUILD)/pick_bank_held run_checker.sh
	./run_checker.sh fail $< $(TIME_LIMIT) "oldest entry starved"

$(BUILD)/pick_short_tras.fail: $(BUILD)/pick_short_tras run_checker.sh
	./run_checker.sh fail $< $(TIME_LIMIT) "PRE of the row that the entry hits"

$(BUILD)/messages_slot_reuse.fail: $(BUILD)/messages_slot_reuse run_checker.sh
	./run_checker.sh fail $< $(TIME_LIMIT) "write-buffer slot with two owners"

# The checks themselves must refuse a model that does not parse, does not
# finish, or fails where it should pass.
$(BUILD)/case_%.m: cases/%.m | $(BUILD)
	cp $< $@

$(BUILD)/case_syntax_error.refused: cases/syntax_error.m | $(BUILD)
	! $(MAKE) --no-print-directory $(BUILD)/case_syntax_error.pass
	touch $@

$(BUILD)/case_no_end.refused: $(BUILD)/case_no_end run_checker.sh
	! ./run_checker.sh pass $< 5
	touch $@

$(BUILD)/case_false_pass.refused: $(BUILD)/case_false_pass run_checker.sh
	! ./run_checker.sh pass $< $(TIME_LIMIT)
	touch $@

$(BUILD)/case_%.pass: $(BUILD)/case_% run_checker.sh
	./run_checker.sh pass $< $(TIME_LIMIT)

clean:
	rm -rf $(BUILD)
