# Lidar BEV front end: lint, tests, synthesis and place and route
PYTHON ?= /usr/bin/python3
JOBS ?= 8
VARIANTS ?= highway surround

COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
SHELL_RTL := $(sort $(wildcard rtl/shell/*.v))
CORE_RTL := $(sort $(wildcard rtl/core/*.v))
TOP_RTL := rtl/top/lidar_top.v
ALL_RTL := $(COMMON_RTL) $(SHELL_RTL) $(CORE_RTL) $(TOP_RTL)
PRIMITIVES := tb/models/ecp5_prims.v

.PHONY: ci lint connections constraints unit sim pytest synth pack-check pnr full bit model mutants clean

ci: lint connections constraints unit pytest sim synth pack-check mutants

# lint every variant's top level; primitive models stand in for the device cells
lint:
	@for variant in 0 1 2; do \
	  echo "lint VARIANT=$$variant"; \
	  verilator --lint-only -Wall -Irtl/top -Irtl/common --top-module lidar_top -GVARIANT=$$variant \
	    $(PRIMITIVES) $(ALL_RTL) || exit 1; \
	done

connections:
	$(PYTHON) flow/gen_shell_core.py --check

constraints:
	$(PYTHON) flow/check_constraints.py

unit:
	$(PYTHON) scripts/run_units.py --jobs $(JOBS)

pytest:
	$(PYTHON) -m pytest -q tests

sim:
	$(PYTHON) scripts/run_cases.py --ci --jobs $(JOBS)

synth:
	$(PYTHON) flow/build.py synth $(foreach v,$(VARIANTS),--variant $(v))

pack-check: synth
	$(PYTHON) flow/build.py pack-check $(foreach v,$(VARIANTS),--variant $(v))

# full-size place and route, four seeds per variant, outside CI
pnr:
	$(PYTHON) flow/build.py pnr $(foreach v,$(VARIANTS),--variant $(v)) --jobs $(JOBS)

bit:
	$(PYTHON) flow/build.py bit $(foreach v,$(VARIANTS),--variant $(v)) --jobs $(JOBS)

full:
	$(PYTHON) flow/build.py full --variant highway --variant surround --variant highway_plus --jobs 12

model:
	$(PYTHON) scripts/run_models.py

mutants:
	$(PYTHON) scripts/mutants.py check --jobs $(JOBS)

clean:
	rm -rf build/synth build/pnr build/pack build/sim build/cases
