# Top-level testbench builds and runs, included from the top Makefile

VARIANT ?= 0
BUILD ?= build
CASE ?= selftest_loopback
RTL_FILES ?= $(sort $(wildcard rtl/common/*.v rtl/shell/*.v rtl/core/*.v rtl/top/*.v))
RTL_INCLUDES ?= -Irtl/top -Irtl/shell -Irtl/core -Irtl/common

TB_MODELS := tb/models/ecp5_prims.v tb/models/rgmii_phy.sv tb/models/sdram_x16.sv tb/models/mdio_responder.sv
TB_FILES := $(TB_MODELS) tb/top/tb_top.sv
TB_SIM := $(BUILD)/sim

# SDRAM board delays in ps, for example TB_PARAMS="PIN_DELAY=0 BOARD_DELAY=0" with its own BUILD
TB_PARAMS ?=

VERILATOR_TB_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --timescale 1ps/1ps \
	--top-module tb_top -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" --build-jobs 8

# One binary per variant. Cases run single-threaded because the runner runs them side by side.
$(TB_SIM)/variant%/tb_top: $(TB_FILES) $(RTL_FILES) $(wildcard rtl/top/*.vh) tb/sim.mk
	mkdir -p $(@D)
	verilator $(VERILATOR_TB_FLAGS) -GVARIANT=$* $(addprefix -G,$(TB_PARAMS)) $(RTL_INCLUDES) \
		-Mdir $(abspath $(@D))/obj -o $(abspath $@) $(abspath $(TB_FILES) $(RTL_FILES)) > $(@D)/build.log 2>&1 \
		|| (tail -40 $(@D)/build.log; exit 1)

# Stand-in top level for the testbench's own checks
$(TB_SIM)/selftest/tb_top: $(TB_FILES) tb/selftest/lidar_top.v tb/sim.mk
	mkdir -p $(@D)
	verilator $(VERILATOR_TB_FLAGS) -GVARIANT=0 -DTB_STAND_IN $(addprefix -G,$(TB_PARAMS)) \
		-Mdir $(abspath $(@D))/obj -o $(abspath $@) $(abspath $(TB_FILES) tb/selftest/lidar_top.v) > $(@D)/build.log 2>&1 \
		|| (tail -40 $(@D)/build.log; exit 1)

$(TB_SIM)/directed/sdram_directed: tb/models/sdram_x16.sv tb/selftest/sdram_directed.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -O2 --top-module sdram_directed \
		-Mdir $(abspath $(@D))/obj -o $(abspath $@) $(abspath $^) > $(@D)/build.log 2>&1 \
		|| (tail -40 $(@D)/build.log; exit 1)

$(TB_SIM)/directed/pll_directed: tb/models/ecp5_prims.v tb/selftest/pll_directed.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -O2 --top-module pll_directed \
		-Mdir $(abspath $(@D))/obj_pll -o $(abspath $@) $(abspath $^) > $(@D)/build_pll.log 2>&1 \
		|| (tail -40 $(@D)/build_pll.log; exit 1)

# Four-state build under Icarus, for short runs only
$(TB_SIM)/icarus/variant%/tb_top.vvp: $(TB_FILES) $(RTL_FILES)
	mkdir -p $(@D)
	iverilog -g2012 -s tb_top -Ptb_top.VARIANT=$* $(addprefix -Ptb_top.,$(TB_PARAMS)) $(RTL_INCLUDES) \
		-o $@ $(TB_FILES) $(RTL_FILES)

$(TB_SIM)/icarus/selftest/tb_top.vvp: $(TB_FILES) tb/selftest/lidar_top.v
	mkdir -p $(@D)
	iverilog -g2012 -s tb_top -DTB_STAND_IN $(addprefix -Ptb_top.,$(TB_PARAMS)) -o $@ $(TB_FILES) tb/selftest/lidar_top.v

.PHONY: tb-bin tb-bin-all tb-selftest-bin tb-icarus tb-icarus-selftest tb-run tb-cases tb-selftest

tb-bin: $(TB_SIM)/variant$(VARIANT)/tb_top
tb-bin-all: $(TB_SIM)/variant0/tb_top $(TB_SIM)/variant1/tb_top $(TB_SIM)/variant2/tb_top
tb-selftest-bin: $(TB_SIM)/selftest/tb_top $(TB_SIM)/directed/sdram_directed $(TB_SIM)/directed/pll_directed
tb-icarus: $(TB_SIM)/icarus/variant$(VARIANT)/tb_top.vvp
tb-icarus-selftest: $(TB_SIM)/icarus/selftest/tb_top.vvp

# One case, already turned into stimulus and expected files by the model
tb-run: $(TB_SIM)/variant$(VARIANT)/tb_top
	$< +stimulus=$(BUILD)/cases/$(CASE)/stimulus.txt +expected=$(BUILD)/cases/$(CASE)/expected.txt \
		+latency=$(BUILD)/cases/$(CASE)/latency.txt

tb-cases:
	python3 scripts/run_cases.py --build $(BUILD)

tb-selftest:
	python3 scripts/run_cases.py --build $(BUILD) --selftest
