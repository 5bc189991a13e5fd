# ============================================================================
# model.mk
# Murphi models of the protocol and the bank pipeline
# ============================================================================

# the including Makefile keeps its own default goal
MODEL_GOAL     := $(.DEFAULT_GOAL)

MODEL_DIR      := model
MODEL_BUILD    := build/model
MODEL_THREADS  ?= 4
MODEL_NAMES    := protocol pipeline

MODEL_SOURCES  := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_LOGS     := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

# ---------------------------------------------------------------- generate

# A state with outstanding work and no enabled rule is a deadlock. The
# models keep one rule always enabled while traffic runs, so stuck is used
# rather than stuttering.
$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# ---------------------------------------------------------------- compile

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ---------------------------------------------------------------- check

$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	rm -f $@
	$< > $@.run 2>&1 || { grep -v '^	 thread' $@.run | tail -n 80; exit 1; }
	grep -q 'No error found' $@.run
	grep -A 3 'State Space Explored' $@.run
	mv $@.run $@

.DEFAULT_GOAL := $(MODEL_GOAL)
