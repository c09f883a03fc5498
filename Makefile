# =============================================================================
# Makefile -- memory set, synthesis and physical design stages
# =============================================================================

THREADS  ?= 8
YOSYS    ?= yosys
OPENROAD ?= openroad
BUILD    := build

LEVELS   := are_port are_tile
STAGES   := 1_synth 2_floorplan 3_pdn 4_place

ifndef FLOW_HOME
$(error FLOW_HOME must point at the flow installation that holds platforms/asap7)
endif

.DELETE_ON_ERROR:
.PHONY: port-place tile-place memories FORCE

port-place: $(BUILD)/are_port/4_place.odb

tile-place: $(BUILD)/are_tile/4_place.odb

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hash of its prerequisites' contents and is rewritten only
# when that hash changes. A stage depends on its stamp alone, so it is redone
# when an input's content changes, never for a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# -----------------------------------------------------------------------------
# Memory set and run-time platform
# -----------------------------------------------------------------------------

MEMORY_SET := $(BUILD)/memories/release.txt

memories: $(MEMORY_SET)

$(BUILD)/stamps/memories.hash: flow/memory_release.tcl FORCE
	$(stamp)

$(MEMORY_SET): $(BUILD)/stamps/memories.hash
	tclsh flow/memory_release.tcl $(BUILD)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

RTL    := $(sort $(wildcard rtl/*.sv))
COMMON := $(sort $(wildcard flow/common/*.tcl))

output = $(BUILD)/$(1)/$(2).$(if $(filter 1_synth,$(2)),v,odb)
sdc    = $(or $(wildcard constraints/$(1).func.sdc),$(BUILD)/$(1)/scratch.func.sdc)
inputs = $(COMMON) flow/$(1)/settings.tcl flow/$(1)/$(2).tcl $(MEMORY_SET)
run    = mkdir -p $(BUILD)/$(1)/logs && DESIGN=$(1) SDC=$(call sdc,$(1))

# Until a level's functional constraints are written, its stages run on the
# core clock alone.
$(BUILD)/%/scratch.func.sdc:
	@mkdir -p $(@D)
	printf 'create_clock -name clk_core -period 909 [get_ports -quiet {clk clk_core}]\n' > $@

# Synthesis: level, RTL.
define synth_stage
$(BUILD)/$(1)/1_synth.hash: $(call inputs,$(1),1_synth) $(RTL) FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	$(call run,$(1)) $(YOSYS) -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/$(1)/1_synth.tcl
endef

# Later stages: level, stage, previous stage.
define openroad_stage
$(BUILD)/$(1)/$(2).hash: $(call inputs,$(1),$(2)) $(call sdc,$(1)) $(call output,$(1),$(3)) FORCE
	$$(stamp)

$(call output,$(1),$(2)): $(BUILD)/$(1)/$(2).hash
	$(call run,$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# Each stage paired with the one before it, as 2_floorplan:1_synth and so on.
STAGE_PAIRS := $(join $(addsuffix :,$(wordlist 2,$(words $(STAGES)),$(STAGES))),$(wordlist 2,$(words $(STAGES)),x $(STAGES)))

$(foreach level,$(LEVELS),$(eval $(call synth_stage,$(level))))
$(foreach level,$(LEVELS),$(foreach pair,$(STAGE_PAIRS),$(eval $(call openroad_stage,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# -----------------------------------------------------------------------------
# Protocol models
# -----------------------------------------------------------------------------

-include model/model.mk
