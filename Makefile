# =============================================================================
# Makefile -- memory set, synthesis and physical design stages
# =============================================================================

# Thread counts are pinned per level, since the placer and the detailed
# router give the same layout again only at the same count: the partition's
# signed-off layout (route 15) was built at 10, and the top at 12 from route
# 17 on. THREADS is what the tests and analysis sessions use.
THREADS      ?= 8
PORT_THREADS := 10
TILE_THREADS := 12
level_threads = $(if $(filter are_port,$(1)),$(PORT_THREADS),$(TILE_THREADS))
YOSYS    ?= yosys
OPENROAD ?= openroad
BUILD    := build

LEVELS   := are_port are_tile
STAGES   := 1_synth 2_floorplan 3_pdn 4_place 5_cts 6_route 7_eco 8_final

ifndef FLOW_HOME
$(error FLOW_HOME must point at the flow installation that holds platforms/asap7)
endif

.DELETE_ON_ERROR:
.PHONY: port-place tile-place memories FORCE
.PHONY: port-cts port-route port-eco port-final port-views power-sources
.PHONY: tile-cts tile-route tile-eco-clock tile-eco-first tile-eco tile-final

port-place: $(BUILD)/are_port/4_place.odb

port-cts: $(BUILD)/are_port/5_cts.odb

port-route: $(BUILD)/are_port/6_route.odb

port-eco: $(BUILD)/are_port/7_eco.odb

port-final: $(BUILD)/are_port/8_final.odb

tile-place: $(BUILD)/are_tile/4_place.odb signoff/are_tile.power.toml

tile-cts: $(BUILD)/are_tile/5_cts.odb

tile-route: $(BUILD)/are_tile/6_route.odb

tile-eco-clock: $(BUILD)/are_tile/7_eco_clock.odb

tile-eco-first: $(BUILD)/are_tile/7_eco_first.odb

tile-eco: $(BUILD)/are_tile/7_eco.odb

tile-final: $(BUILD)/are_tile/8_final.odb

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

# The partition's hierarchy. Its synthesis reads every file but elaborates
# these alone, so a change to the top's own modules leaves it standing.
PORT_MODULES := are_pkg are_port are_lane are_link_rx are_link_tx are_partial_bank are_rx_buffer \
                are_fifo are_gated_register are_clock_gate are_fp32_add are_place_counter are_sram
PORT_RTL     := $(sort $(foreach module,$(PORT_MODULES),rtl/$(module).sv))
level_rtl     = $(if $(filter are_port,$(1)),$(PORT_RTL),$(RTL))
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
$(BUILD)/$(1)/1_synth.hash: $(call inputs,$(1),1_synth) $(call level_rtl,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	$(call run,$(1)) $(YOSYS) -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/$(1)/1_synth.tcl
endef

# Later stages: level, stage, previous stage.
define openroad_stage
$(BUILD)/$(1)/$(2).hash: $(call inputs,$(1),$(2)) $(call sdc,$(1)) $(call output,$(1),$(3)) FORCE
	$$(stamp)

$(call output,$(1),$(2)): $(BUILD)/$(1)/$(2).hash
	$(call run,$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(call level_threads,$(1)) \
	  flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# Each stage paired with the one before it, as 2_floorplan:1_synth and so on.
STAGE_PAIRS := $(join $(addsuffix :,$(wordlist 2,$(words $(STAGES)),$(STAGES))),$(wordlist 2,$(words $(STAGES)),x $(STAGES)))

$(foreach level,$(LEVELS),$(eval $(call synth_stage,$(level))))
$(foreach level,$(LEVELS),$(foreach pair,$(STAGE_PAIRS),$(eval $(call openroad_stage,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# Abstract and timing views, one corner a session. The SS session also
# writes the abstract. They come from the routed partition, so that a clean
# build times the top on the partition it hands off. Views of the placed
# partition (PORT_VIEW_STAGE=4_place) let the top be placed early; a top
# built on them is built again once the routed views are written.
VIEW_CORNERS    := SS TT FF
PORT_VIEWS      := $(BUILD)/are_port/views
PORT_VIEW_STAGE ?= 8_final

port-views: $(foreach corner,$(VIEW_CORNERS),$(PORT_VIEWS)/are_port_$(corner).lib)

$(PORT_VIEWS)/views.hash: $(COMMON) flow/are_port/settings.tcl flow/are_port/views.tcl constraints/are_port.func.sdc $(BUILD)/are_port/$(PORT_VIEW_STAGE).odb FORCE
	$(stamp)

$(PORT_VIEWS)/are_port_%.lib: $(PORT_VIEWS)/views.hash
	$(call run,are_port) CORNER=$* VIEW_STAGE=$(PORT_VIEW_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(PORT_THREADS) \
	  flow/are_port/views.tcl > $(BUILD)/are_port/logs/views_$*.log 2>&1 || { tail -20 $(BUILD)/are_port/logs/views_$*.log; exit 1; }

$(PORT_VIEWS)/are_port.lef: $(PORT_VIEWS)/are_port_SS.lib ;

# Each session also writes the partition's clock insertion at its corner.
$(PORT_VIEWS)/are_port_%.clock: $(PORT_VIEWS)/are_port_%.lib ;

# The top's ECO runs in three passes, each a stage with its own database
# (flow/are_tile/7_eco_clock.tcl): 7_eco_clock on the routed database,
# 7_eco_first on it, and the tile's 7_eco on 7_eco_first, so that a changed
# pass is redone from its own stage on.
TILE_ECO_STAGES := 7_eco_clock 7_eco_first

$(eval $(call openroad_stage,are_tile,7_eco_clock,6_route))
$(eval $(call openroad_stage,are_tile,7_eco_first,7_eco_clock))

$(BUILD)/are_tile/7_eco.hash: $(BUILD)/are_tile/7_eco_first.odb

# The top's stages read the partition's views and check its floorplan, so a
# new partition redoes them.
$(foreach stage,$(filter-out 1_synth,$(STAGES)) $(TILE_ECO_STAGES),$(BUILD)/are_tile/$(stage).hash): \
  $(PORT_VIEWS)/are_port.lef $(PORT_VIEWS)/are_port_SS.lib $(PORT_VIEWS)/are_port_FF.lib $(BUILD)/are_port/2_floorplan.odb

# The top's tree reaches the partition pins ahead by the partition's own
# insertion at SS.
$(BUILD)/are_tile/5_cts.hash: $(PORT_VIEWS)/are_port_SS.clock

# The ECO repairs at TT as well, and the GDS holds the partition's.
$(foreach stage,7_eco $(TILE_ECO_STAGES),$(BUILD)/are_tile/$(stage).hash): \
  $(PORT_VIEWS)/are_port_TT.lib flow/are_tile/eco_procs.tcl flow/are_tile/eco_round.tcl

$(BUILD)/are_tile/8_final.hash: $(BUILD)/are_port/8_final.gds

$(BUILD)/are_port/8_final.gds: $(BUILD)/are_port/8_final.odb ;

$(BUILD)/are_tile/3_pdn.hash: flow/are_tile/bumps.tcl

# -----------------------------------------------------------------------------
# Tile views
# -----------------------------------------------------------------------------

# Abstract and timing views of the tile for chip integration, one corner a
# session as for the partition, from the routed tile and its final SPEF.
# Views of the placed tile (TILE_VIEW_STAGE=4_place) carry placement
# estimates and ideal clocks.
TILE_VIEWS      := $(BUILD)/are_tile/views
TILE_VIEW_STAGE ?= 8_final
TILE_VIEW_FILES := $(BUILD)/are_tile/$(TILE_VIEW_STAGE).odb $(if $(filter 8_final,$(TILE_VIEW_STAGE)),$(BUILD)/are_tile/8_final.spef)

.PHONY: tile-views

tile-views: $(TILE_VIEWS)/are_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/are_tile_$(corner).lib)

# A missing database or SPEF stops the target rather than starting the
# tile's flow, which takes hours. An existing tile is brought up to date first.
ifeq ($(wildcard $(TILE_VIEW_FILES)),$(strip $(TILE_VIEW_FILES)))
$(TILE_VIEWS)/views.hash: $(COMMON) flow/are_tile/settings.tcl flow/are_tile/views.tcl constraints/are_tile.func.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(PORT_VIEWS)/are_port_$(corner).lib) $(TILE_VIEW_FILES) FORCE
	$(stamp)
else
$(TILE_VIEWS)/views.hash: FORCE
	@echo "tile-views: $(filter-out $(wildcard $(TILE_VIEW_FILES)),$(TILE_VIEW_FILES)) missing; build the tile to $(TILE_VIEW_STAGE) first" >&2; exit 1
endif

$(TILE_VIEWS)/are_tile_%.lib: $(TILE_VIEWS)/views.hash
	$(call run,are_tile) CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(TILE_THREADS) \
	  flow/are_tile/views.tcl > $(BUILD)/are_tile/logs/views_$*.log 2>&1 || { tail -20 $(BUILD)/are_tile/logs/views_$*.log; exit 1; }

$(TILE_VIEWS)/are_tile.lef: $(TILE_VIEWS)/are_tile_SS.lib ;

$(BUILD)/are_tile/8_final.spef: $(BUILD)/are_tile/8_final.odb ;

# -----------------------------------------------------------------------------
# Power sources
# -----------------------------------------------------------------------------

# The sign-off power sources are written from the bump array that the grid
# uses, for the die of the top's floorplan.
POWER_SOURCES := signoff/are_tile.power.toml

power-sources: $(POWER_SOURCES)

$(POWER_SOURCES): $(BUILD)/are_tile/2_floorplan.odb flow/are_tile/bumps.tcl flow/are_tile/power_sources.tcl flow/are_tile/settings.tcl
	$(call run,are_tile) POWER_SOURCES=$@ $(OPENROAD) -exit -no_init flow/are_tile/power_sources.tcl > $(BUILD)/are_tile/logs/power_sources.log 2>&1 || { tail -20 $(BUILD)/are_tile/logs/power_sources.log; exit 1; }

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-test

check-floorplan: $(BUILD)/are_port/4_place.odb
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The copies carry one fault for each item, so every item checked must fail:
# eight of the partition, and seven of the top once its floorplan is built.
# The top's own utilization fails on the built design too, so it must also
# pass on a control copy filled to its start.
FLOORPLAN_TEST := $(BUILD)/tests/check_floorplan

check-floorplan-test: $(BUILD)/are_port/4_place.odb
	@mkdir -p $(dir $(FLOORPLAN_TEST))
	TEST_RESULTS=$(FLOORPLAN_TEST) $(OPENROAD) -exit -no_init \
	  tests/check_floorplan/bad_floorplan.tcl > $(FLOORPLAN_TEST).log 2>&1 || { tail -20 $(FLOORPLAN_TEST).log; exit 1; }
	@PORT_RESULTS=$(FLOORPLAN_TEST)/are_port TILE_RESULTS=$(FLOORPLAN_TEST)/are_tile \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_TEST)/check.log 2>&1; \
	  status=$$?; \
	  grep -E "^(PASS|FAIL|NOT RUN)" $(FLOORPLAN_TEST)/check.log; \
	  expected=$$(if [ -f $(FLOORPLAN_TEST)/are_tile/2_floorplan.odb ]; then echo 15; else echo 8; fi); \
	  failed=$$(grep -c "^FAIL" $(FLOORPLAN_TEST)/check.log); \
	  if [ $$status -eq 0 ] || [ $$failed -ne $$expected ] || grep -q -e "^PASS" -e "cannot" $(FLOORPLAN_TEST)/check.log; then \
	    echo "check-floorplan-test: $$failed of $$expected items failed on the bad copies (exit $$status)"; exit 1; \
	  fi; \
	  echo "check-floorplan-test: all $$expected items failed on the bad copies, as they must"
	@if [ -f $(FLOORPLAN_TEST)/are_tile_control/2_floorplan.odb ]; then \
	  LEVELS=are_tile TILE_RESULTS=$(FLOORPLAN_TEST)/are_tile_control \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_TEST)/control.log 2>&1; \
	  grep -E "^(PASS|FAIL) +are_tile +own utilization" $(FLOORPLAN_TEST)/control.log; \
	  grep -q -E "^PASS +are_tile +own utilization" $(FLOORPLAN_TEST)/control.log || \
	    { echo "check-floorplan-test: own utilization does not pass on the control copy"; exit 1; }; \
	  echo "check-floorplan-test: own utilization passes on the control copy, as it must"; \
	fi

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci ci-bench-tile ci-bench-port ci-sweep ci-place ci-floorplan ci-early-port ci-early-tile

SIGNOFF := signoff
comma   := ,

# A sign-off step fails on a non-zero exit or a FAIL verdict. The best verdict
# of --only and --early is PARTIAL. Arguments: configuration and options, and
# the run's name under build/signoff.
define signoff_step
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF) run $(1) --out $(BUILD)/signoff/$(2) > $(BUILD)/signoff/$(2).log 2>&1; \
	  status=$$?; \
	  cat $(BUILD)/signoff/$(2).log; \
	  [ $$status -eq 0 ] && grep -q "^SIGNOFF " $(BUILD)/signoff/$(2).log && ! grep -q "^SIGNOFF FAIL" $(BUILD)/signoff/$(2).log
endef

ci-bench-tile:
	$(call signoff_step,signoff/are_tile.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,ci_tile_bench)

ci-bench-port:
	$(call signoff_step,signoff/are_port.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,ci_port_bench)

# The stage's own checks fail placement: unconstrained endpoints, constraints
# that match nothing, illegal macros and unconnected supplies.
ci-place: $(BUILD)/are_port/4_place.odb

ci-floorplan: check-floorplan check-floorplan-test

ci-early-port: $(BUILD)/are_port/4_place.odb
	$(call signoff_step,signoff/are_port.toml --early $(BUILD)/are_port/4_place.odb,ci_port_early)

ci-early-tile: $(BUILD)/are_tile/1_synth.v
	$(call signoff_step,signoff/are_tile.toml --early $(BUILD)/are_tile/1_synth.v,ci_tile_early)

# The line tile at every origin and read direction, without line delay
ci-sweep:
	$(MAKE) -C tests/ring_delay sweep BUILD=$(abspath $(BUILD))/tests/ring_delay THREADS=$(THREADS)

CI_STEPS := ci-bench-tile ci-bench-port ci-sweep ci-place ci-floorplan ci-early-port ci-early-tile

# Every step runs, so that one landing shows all its failures, and the target
# fails when any step did.
ci:
	@failed=""; passed=0; failures=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step SCAN_TILE_DB=$(BUILD)/are_tile/8_final.odb; then passed=$$((passed + 1)); \
	  else failed="$$failed $$step"; failures=$$((failures + 1)); fi; \
	  echo "ci: $$step done in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; fi; \
	echo "ci: $$passed passed, $$failures failed"; \
	[ $$failures -eq 0 ]

# -----------------------------------------------------------------------------
# Protocol models
# -----------------------------------------------------------------------------

-include model/model.mk

# -----------------------------------------------------------------------------
# Reset, SLVT and scan checks
# -----------------------------------------------------------------------------

.PHONY: check-xprop check-xprop-test check-slvt check-slvt-test check-scan check-scan-test check-slvt-final check-scan-final

PYTHON ?= python3

# Four-state reset simulation of the tile RTL.
check-xprop:
	tclsh scripts/check_xprop.tcl

# The RTL copy without the tm_in_cmd_ready reset must fail.
check-xprop-test:
	WORK=$(BUILD)/tests/check_xprop tclsh tests/check_xprop/drop_reset.tcl

# The floorplan's pin-access check must pass the partition copies as the
# top's floorplan places them and stop on mirrored copies moved 6 nm, with
# their M3 pins off track.
.PHONY: check-pin-access-test
check-pin-access-test: $(BUILD)/are_tile/2_floorplan.odb
	tclsh tests/pin_access/mirrored_off_track.tcl

# The floorplan's track alignment must stop the stage on the kit's own grid,
# where a partition copy cannot have both its M3 and M5 pins on track.
.PHONY: check-track-grid-test
check-track-grid-test: $(BUILD)/are_tile/1_synth.v $(PORT_VIEWS)/are_port.lef
	tclsh tests/pin_access/kit_grid.tcl

# SLVT share of both placed levels. A missing database is built, never skipped.
SLVT_DATABASES := $(BUILD)/are_port/4_place.odb $(BUILD)/are_tile/4_place.odb

check-slvt: $(SLVT_DATABASES)
	$(OPENROAD) -python -exit scripts/check_slvt.py $(SLVT_DATABASES)

# The partition copy pushed to 30% SLVT must fail.
check-slvt-test: $(BUILD)/are_port/4_place.odb
	WORK=$(BUILD)/tests/check_slvt $(OPENROAD) -python -exit tests/check_slvt/swap_to_slvt.py $<

# Scan shift through every chain of the stitched partition. SCAN_DB may name
# a later stage of the partition.
SCAN_DB      ?= $(BUILD)/are_port/4_place.odb
SCAN_STAGE   := $(basename $(notdir $(SCAN_DB)))
SCAN_NETLIST := $(BUILD)/checks/scan/are_port_$(SCAN_STAGE).v

$(SCAN_NETLIST): $(SCAN_DB) scripts/write_scan_netlist.tcl
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(OPENROAD) -exit -no_init scripts/write_scan_netlist.tcl

check-scan: $(SCAN_NETLIST)
	WORK=$(BUILD)/checks/scan/$(SCAN_STAGE) $(PYTHON) scripts/check_scan.py $<

# The netlist copy with one scan input opened must fail.
check-scan-test: $(SCAN_NETLIST)
	WORK=$(BUILD)/tests/check_scan $(PYTHON) tests/check_scan/break_chain.py $<

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

-include scripts/checks.mk scripts/power_checks.mk scripts/scan_checks.mk

.PHONY: signoff signoff-port signoff-tile

# Full runs record their figures in runs/signoff.csv. The partition's comes
# first, because the top's level check reads it.
signoff-port: $(BUILD)/are_port/8_final.odb port-views
	$(call signoff_step,signoff/are_port.toml --record,are_port)

# The power sources are written again from the floorplan first, so that a
# changed bump array never meets sources written for the old one.
signoff-tile: $(BUILD)/are_tile/8_final.odb $(POWER_SOURCES)
	$(call signoff_step,signoff/are_tile.toml --record,are_tile)

# Both levels to GDS, both sign-off runs and the own checks on the final
# databases (the tile's scan shift on the top's final database). Every step
# runs, and the target fails when any step did.
SIGNOFF_STEPS := signoff-port signoff-tile check-floorplan check-xprop check-slvt-final check-scan-final \
                 check-scan-tile flat-timing clock-tree-check check-ir-split

check-slvt-final: $(BUILD)/are_port/8_final.odb $(BUILD)/are_tile/8_final.odb
	$(OPENROAD) -python -exit scripts/check_slvt.py $^

check-scan-final: $(BUILD)/are_port/8_final.odb
	$(MAKE) --no-print-directory check-scan SCAN_DB=$<

signoff:
	@failed=""; passed=0; failures=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step SCAN_TILE_DB=$(BUILD)/are_tile/8_final.odb; then passed=$$((passed + 1)); \
	  else failed="$$failed $$step"; failures=$$((failures + 1)); fi; \
	  echo "signoff: $$step done in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; fi; \
	echo "signoff: $$passed passed, $$failures failed"; \
	[ $$failures -eq 0 ]
