# =============================================================================
# model.mk
# Link and lane protocol model checks
# =============================================================================

MODEL_SOURCE   := model
MODEL_BUILD    := build/model
MODEL_THREADS  := 4
MODEL_SECONDS  := 300
RUMUR          := rumur
RUMUR_FLAGS    := --threads $(MODEL_THREADS) --pack-state off
MODEL_CC       := gcc
MODEL_CFLAGS   := -O2 -mcx16 -pthread

# -----------------------------------------------------------------------------
# Pipeline model sizes
# -----------------------------------------------------------------------------

# row line alone, three tiles, phase-1 queue cut to 2 so the ring can fill
PIPELINE_FILL  := LINE_TILES=3 QUEUE_1=2 WORD_RANGE=12 ROW_WORDS_1=12 \
                  ROW_WORDS_2=0 COLUMN_WORDS_1=0 COLUMN_WORDS_2=0

# row line alone, sixteen originations back to back at full queue depth
PIPELINE_RATE  := WORD_RANGE=16 ROW_WORDS_1=16 ROW_WORDS_2=0 \
                  COLUMN_WORDS_1=0 COLUMN_WORDS_2=0 RATE_CHECK=true

# The file's own constants give the mesh size: two contexts, both phases on
# both lines and the full queue depths.
MODEL_CHECKS   := link pipeline_mesh pipeline_fill pipeline_rate

# -----------------------------------------------------------------------------
# Broken variants, each with the failure it must report
# -----------------------------------------------------------------------------

BROKEN_CREDIT   := CREDITS_2=3
BROKEN_HOLD     := HOLD_CYCLES=2
BROKEN_BUBBLE   := $(PIPELINE_FILL) ORIGINATION_PLACES=1
BROKEN_DEPTH    := $(PIPELINE_RATE) QUEUE_1=14

EXPECT_credit   := credits never exceed the receive buffer
EXPECT_hold     := stale flit accepted after link-up
EXPECT_bubble   := deadlock
EXPECT_depth    := phase-1 transmit queue too shallow
EXPECT_release  := phase-2 operand read before its phase-1 sum

MODEL_BROKEN    := broken_credit broken_hold broken_bubble broken_depth broken_release

.PHONY: model model-broken

model: $(MODEL_CHECKS:%=$(MODEL_BUILD)/%.pass)

model-broken: $(MODEL_BROKEN:%=$(MODEL_BUILD)/%.caught)

.SECONDARY: $(foreach n,$(MODEL_CHECKS) $(MODEL_BROKEN),$(MODEL_BUILD)/$(n).c $(MODEL_BUILD)/$(n).verifier)

# -----------------------------------------------------------------------------
# Model copies
# -----------------------------------------------------------------------------

# Each NAME=VALUE replaces one constant. The copy is checked afterwards, so a
# setting that matches no constant fails instead of checking the default.
define model_copy
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach s,$(2),-e 's/^  $(firstword $(subst =, ,$(s))):[^;]*;/  $(subst =,: ,$(s));/') $(1) > $@.tmp
	@for s in $(2); do \
	  grep -q "^  $${s%%=*}: $${s#*=};" $@.tmp || { echo "model: $$s not applied"; exit 1; }; \
	done
	mv $@.tmp $@
endef

$(MODEL_BUILD)/link.m: $(MODEL_SOURCE)/link.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline_mesh.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline_fill.m: $(MODEL_SOURCE)/pipeline.m
	$(call model_copy,$<,$(PIPELINE_FILL))

$(MODEL_BUILD)/pipeline_rate.m: $(MODEL_SOURCE)/pipeline.m
	$(call model_copy,$<,$(PIPELINE_RATE))

$(MODEL_BUILD)/broken_credit.m: $(MODEL_SOURCE)/link.m
	$(call model_copy,$<,$(BROKEN_CREDIT))

$(MODEL_BUILD)/broken_hold.m: $(MODEL_SOURCE)/link.m
	$(call model_copy,$<,$(BROKEN_HOLD))

$(MODEL_BUILD)/broken_bubble.m: $(MODEL_SOURCE)/pipeline.m
	$(call model_copy,$<,$(BROKEN_BUBBLE))

$(MODEL_BUILD)/broken_depth.m: $(MODEL_SOURCE)/pipeline.m
	$(call model_copy,$<,$(BROKEN_DEPTH))

# phase-2 flits no longer wait for release at the adding lane
$(MODEL_BUILD)/broken_release.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  return adds(l) = phase & phase = 2 & !released\[f.context\];/  return false;/' $< > $@.tmp
	@! cmp -s $< $@.tmp || { echo "model: release wait not removed"; exit 1; }
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A run past the time limit fails like an error or a deadlock.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model: checking $*"
	@timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { status=$$?; tail -n 40 $(MODEL_BUILD)/$*.log; \
	       echo "model: $* failed with status $$status"; exit 1; }
	@grep -A4 "^State Space Explored" $(MODEL_BUILD)/$*.log | grep states
	@touch $@

# A broken variant must stop with its own failure, not pass or time out.
$(MODEL_BUILD)/broken_%.caught: $(MODEL_BUILD)/broken_%.verifier
	@rm -f $@
	@echo "model: checking broken_$*"
	@timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/broken_$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "model: broken_$* ended with status $$status"; exit 1; \
	  fi
	@grep -q "$(EXPECT_$*)" $(MODEL_BUILD)/broken_$*.log \
	  || { echo "model: broken_$* did not report the expected failure"; exit 1; }
	@echo "broken_$*: $(EXPECT_$*)"
	@touch $@
