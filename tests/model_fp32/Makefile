# ============================================================================
# Makefile
# Reference model adder against the host
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/tests/model_fp32
SEED    ?= 1
THREADS ?= 4
SOURCES := $(ROOT)/rtl/are_pkg.sv $(ROOT)/model/are_model_pkg.sv model_fp32_harness.sv

# Plain -O2: fast-math or native tuning would change the host reference
OPTIMIZE := OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2

.PHONY: run inject build clean

run: build
	$(BUILD)/Vmodel_fp32_harness $(SEED)

# Must report one failure
inject: build
	! $(BUILD)/Vmodel_fp32_harness $(SEED) inject

build: $(BUILD)/Vmodel_fp32_harness

$(BUILD)/Vmodel_fp32_harness: $(SOURCES) model_fp32_test.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j $(THREADS) \
	  --top-module model_fp32_harness \
	  -CFLAGS -O2 -MAKEFLAGS "$(OPTIMIZE)" \
	  -Mdir $(BUILD) \
	  $(SOURCES) $(abspath model_fp32_test.cpp)

clean:
	rm -rf $(BUILD)
