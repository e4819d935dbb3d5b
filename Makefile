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

.PHONY: ci shell-check formal lint connections constraints unit sim pytest synth pack-check pnr full bit shell-place hold-selftest utilization ooc-units model mutants coverage xcheck netlist-smoke netlist-sim crossings io-delays rates paths clean

ci: lint connections constraints unit pytest sim synth pack-check shell-check mutants coverage xcheck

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

# the shell's boundary and packing rules on its own netlist and every variant's, the committed lock against
# every variant's packing, the frozen shell release, and a planted breach of each that must fail
SHELL_VARIANTS := highway surround highway_plus
shell-check: synth
	$(PYTHON) flow/build.py clusters $(foreach v,$(SHELL_VARIANTS),--variant $(v)) --jobs 3
	$(PYTHON) flow/check_shell.py shell build/synth/shell/shell.json
	@for v in $(SHELL_VARIANTS); do \
	  $(PYTHON) flow/check_shell.py merged build/synth/$$v/lidar_top.json build/synth/shell/shell.json || exit 1; \
	done
	$(PYTHON) flow/shell_lock.py --check $(foreach v,$(SHELL_VARIANTS),build/pack/$(v)/clusters.json)
	$(PYTHON) flow/shell_release.py --check
	$(PYTHON) flow/shell_checks_plant.py highway

# full-size place and route, outside CI
# PNR_JOBS runs go side by side with PNR_THREADS (default 2) threads each; use PNR_JOBS=2 on a shared machine.
PNR_JOBS ?= 8
pnr:
	$(PYTHON) flow/build.py pnr $(foreach v,$(VARIANTS),--variant $(v)) --jobs $(PNR_JOBS)

full bit:
	$(PYTHON) flow/build.py full $(foreach v,$(VARIANTS),--variant $(v)) --jobs $(PNR_JOBS)

# every failing endpoint per clock of the routed runs, checked against nextpnr's own report
# PATHS_MARGIN (ns) also lists near-critical endpoints; the summaries put every run's groups side by side
PATHS_MARGIN ?= 1.0
PATHS_CLOCKS ?= sys_clk pillar_clk conv_clk
PATHS_RUNS ?= $(patsubst %/routed.json,%,$(wildcard build/pnr/*/seed*/routed.json))
paths:
	@test -n "$(PATHS_RUNS)" || { echo "paths: no routed run under build/pnr"; exit 1; }
	@mkdir -p build/paths
	@for run in $(PATHS_RUNS); do \
	  name=$$(echo $$run | sed 's|/*$$||; s|.*/\([^/]*\)/seed\([0-9]*\)$$|\1-seed\2|'); \
	  nice -n 5 $(PYTHON) flow/paths.py $$run --margin $(PATHS_MARGIN) --out build/paths/$$name.txt || exit 1; \
	  echo "paths: build/paths/$$name.txt"; \
	done
	@for clock in $(PATHS_CLOCKS); do \
	  $(PYTHON) flow/paths_summary.py build/paths/*-seed*.txt --clock $$clock > build/paths/summary-$$clock.txt || exit 1; \
	  echo "paths: build/paths/summary-$$clock.txt"; \
	done

# the committed shell placement comes from highway placed without the lock on each of SHELL_SEEDS, the seed
# whose slowest clock comes out best in nextpnr's placement estimate, checked against every variant's packing,
# and the shell release is recorded with it
SHELL_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
shell-place:
	$(PYTHON) flow/build.py shell-place $(foreach s,$(SHELL_SEEDS),--seed $(s)) --jobs 3

hold-selftest:
	$(PYTHON) flow/hold_selftest.py

utilization: synth
	@for v in $(VARIANTS); do echo "### $$v"; $(PYTHON) flow/utilization.py build/synth/$$v/lidar_top.json || exit 1; done

ooc-units:
	$(PYTHON) flow/ooc_all.py --jobs 2

model:
	$(PYTHON) scripts/run_models.py

# outside CI: bounded model check of the crossing FIFO, about 3 minutes on one core
formal:
	sh tb/formal/cdc_fifo/run.sh

mutants:
	$(PYTHON) scripts/mutants.py check --jobs $(JOBS)

# line coverage of the RTL over three top-level cases, bar 90%
coverage:
	$(PYTHON) scripts/coverage.py --variant 0 --uncovered

# four-state run under Icarus, then the same run with a planted unknown that must fail
xcheck:
	$(PYTHON) scripts/xcheck.py --variant 0
	mkdir -p build/xcheck
	$(PYTHON) scripts/xcheck.py --variant 0 --plant > build/xcheck/plant.out 2>&1; status=$$?; \
	  cat build/xcheck/plant.out; test $$status -ne 0 && grep -q "FAIL sdram_we_n" build/xcheck/plant.out

# outside CI: the gate-level build alone takes about 20 minutes
netlist-smoke:
	$(PYTHON) scripts/netlist_smoke.py --variant highway --until-us 4000

# outside CI: one sparse_highway sweep on the synthesized netlist with our own cell models, every output byte
# checked against the model; NETLIST_JOBS compiler jobs
NETLIST_JOBS ?= 4
netlist-sim:
	$(PYTHON) scripts/netlist_sim.py --variant highway --case sparse_highway --jobs $(NETLIST_JOBS)

# outside CI: full-length sweeps at the heads' rate and two closes 49 ms apart, with latency and SDRAM load
rates:
	$(PYTHON) scripts/run_rates.py --jobs $(JOBS)

crossings:
	@status=0; for v in $(VARIANTS); do for s in 1 2 3 4; do echo "$$v seed $$s"; \
	  $(PYTHON) flow/check_crossings.py build/pnr/$$v/seed$$s/nextpnr.log || status=1; done; done; exit $$status

# routed I/O path delays for the interface budgets, from one routed run
IO_RUN ?= build/pnr/highway/seed1
io-delays:
	$(PYTHON) flow/io_delays.py $(IO_RUN)/routed.json

clean:
	rm -rf build/synth build/pnr build/pack build/sim build/cases
