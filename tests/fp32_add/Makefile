# ============================================================================
# Makefile
# Verilator build and run of the adder test
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ADDER   ?= $(ROOT)/rtl/are_fp32_add.sv
BUILD   ?= $(ROOT)/build/tests/fp32_add
SEED    ?= 1
THREADS ?= 4

# Plain -O2 for the model and the harness. Fast-math or native tuning
# would change the host arithmetic that serves as the reference.
OPTIMIZE := OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2

.PHONY: run build clean

run: build
	$(BUILD)/Vare_fp32_add $(SEED)

build: $(BUILD)/Vare_fp32_add

$(BUILD)/Vare_fp32_add: $(ADDER) fp32_add_test.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j $(THREADS) -Wall \
	  --top-module are_fp32_add \
	  -CFLAGS -O2 -MAKEFLAGS "$(OPTIMIZE)" \
	  -Mdir $(BUILD) \
	  $(ADDER) $(abspath fp32_add_test.cpp)

clean:
	rm -rf $(BUILD)
