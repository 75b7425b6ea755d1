BUILD ?= ../build/models
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16 -pthread
THREADS ?= 2
LIMIT ?= 300
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --pack-state off

# Each mutant turns off one rule of a model, and its run must fail.
MESSAGES_MUTANTS = RETURN_DEPTH_WHEN_WRITES STATE_USE_FROM_CLASSIFY WAITING_FROM_DISPATCH SHADER_ROOM
PIPELINE_MUTANTS = CLEAR_BARRIER FORWARD_S3_TO_S2 FORWARD_S3_TO_S1 FORWARD_WRITE_BEHIND FILL_FROM_READ

.PHONY: all mutants clean
.SECONDARY:

all: $(BUILD)/messages.log $(BUILD)/pipeline.log

mutants: $(MESSAGES_MUTANTS:%=$(BUILD)/mutant/messages-%.log) \
         $(PIPELINE_MUTANTS:%=$(BUILD)/mutant/pipeline-%.log)

# MODEL RUNS
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --quiet $< -o $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) $< -o $@

# A time-out, a crash or a missing summary line fails like an error trace.
$(BUILD)/%.log: $(BUILD)/%.bin
	@status=0; timeout $(LIMIT) $< > $@.part 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $@.part || true; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	  echo "FAIL $* (exit $$status, log $@.part)"; exit 1; \
	fi; \
	mv $@.part $@; echo "PASS $*"

# MUTANTS
# The substitution must change the model, and the run must end in an error
# trace within the time limit.
$(BUILD)/mutant/%.m: messages.m pipeline.m
	@mkdir -p $(BUILD)/mutant
	@model=$$(echo $* | cut -d- -f1); name=$$(echo $* | cut -d- -f2-); \
	if [ $$name = SHADER_ROOM ]; then \
	  sed 's/^  SHADER_ROOM: 2;/  SHADER_ROOM: 1;/' $$model.m > $@; \
	else \
	  sed "s/^  $$name: true;/  $$name: false;/" $$model.m > $@; \
	fi; \
	if cmp -s $$model.m $@; then echo "FAIL mutant $* changes nothing"; rm -f $@; exit 1; fi

$(BUILD)/mutant/%.c: $(BUILD)/mutant/%.m
	$(RUMUR) $(RUMUR_FLAGS) --quiet $< -o $@

$(BUILD)/mutant/%.log: $(BUILD)/mutant/%.bin
	@status=0; timeout $(LIMIT) $< > $@.part 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $@.part || true; \
	if [ $$status -eq 124 ] || ! grep -qE 'error trace for the error|property .* violated' $@.part; then \
	  echo "FAIL mutant $* was not caught (exit $$status, log $@.part)"; exit 1; \
	fi; \
	mv $@.part $@; echo "CAUGHT $*"; sed -n -e '/error trace for the error/{n;n;p;}' -e '/violated/p' $@ | head -1

clean:
	rm -rf $(BUILD)
