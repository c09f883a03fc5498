# ============================================================================
# Makefile
# Line-tile bench runs, one position or all of them
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/tests/ring_delay
THREADS ?= 3
SEED    ?= 1
PERIOD  ?= 0.909
ORIGIN  ?= 20
ARGS    ?=

ifndef FLOW_HOME
$(error FLOW_HOME must point at the flow installation that holds platforms/asap7)
endif

# The kit's sequential models hold the ICG cell behind are_clock_gate
KIT_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL       := $(shell cd $(ROOT) && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH     := model/are_model_pkg.sv tb/are_tb_pkg.sv tb/are_tile_tb.sv

WARNINGS  := -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
             -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN

.PHONY: run workload sweep sweep-ring build clean

# Each run fails unless the bench ends with BENCH PASS. run takes the ring
# delay of a 32-tile line, workload the same tile without line delay.
run: build
	cd $(ROOT) && $(BUILD)/bench +test=ring_delay +line_origin=$(ORIGIN) +seed=$(SEED) $(ARGS) +period_ns=$(PERIOD) \
	  | tee $(BUILD)/ring_delay.log
	grep -q '^BENCH PASS' $(BUILD)/ring_delay.log
	! grep -q '^BENCH FAIL' $(BUILD)/ring_delay.log

workload: build
	cd $(ROOT) && $(BUILD)/bench +test=workload +line_origin=$(ORIGIN) +seed=$(SEED) $(ARGS) +period_ns=$(PERIOD) \
	  | tee $(BUILD)/workload_position.log
	grep -q '^BENCH PASS' $(BUILD)/workload_position.log
	! grep -q '^BENCH FAIL' $(BUILD)/workload_position.log

# Every origin in both read directions, failing below 506.9 Gb/s at any.
# sweep is the line without delay, sweep-ring over the ring delay.
sweep: build
	cd $(ROOT) && python3 tests/ring_delay/sweep.py $(BUILD)/bench --test workload --seed $(SEED) --jobs $(THREADS)

sweep-ring: build
	cd $(ROOT) && python3 tests/ring_delay/sweep.py $(BUILD)/bench --test ring_delay --seed $(SEED) --jobs $(THREADS)

build: $(BUILD)/bench

$(BUILD)/bench: $(addprefix $(ROOT)/,$(RTL) $(BENCH)) $(ROOT)/tb/fakeram_256x64.v
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps $(WARNINGS) \
	  --top-module are_tile_tb -o bench -j $(THREADS) -CFLAGS -O1 \
	  --Mdir $(BUILD) -Itb -Irtl -Imodel \
	  $(KIT_MODEL) tb/fakeram_256x64.v $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
