# ============================================================================
# Makefile : lint, tests, synthesis, place and route, models
# ============================================================================

SHELL        := /bin/bash
BUILD        := build
STAMPS       := $(BUILD)/stamps
STAGE        := python3 tools/stage.py
PYTHON       ?= python3
export TMPDIR := /tmp

YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
ECP5_BB      := $(YOSYS_DATDIR)/ecp5/cells_bb.v

DEVICE_FLAGS := --85k --package CABGA381 --speed 8
TOP          := fh_top
LPF          := constraints/fhmux.lpf
SEED         ?= 1

# RTL file list, packages first
RTL_PKG      := rtl/fh_pkg.sv $(filter-out rtl/fh_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES    := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))

.PHONY: all check tools pins lint pytest tools-test unit synth pack unit-use control-sets pnr pnr-seeds ooc model \
        fullrate mutants equiv clean

all: check

# ============================================================================
# CI entry point: every stage side by side, one summary line
# ============================================================================

CHECK_STAGES = pins lint pytest tools-test $(UNIT_TARGETS) tb pack mutants

check: tools
	tools/check_all.sh $(CHECK_STAGES)

# ============================================================================
# Tools present
# ============================================================================

tools:
	@for tool in yosys yosys-config nextpnr-ecp5 ecppack verilator iverilog $(PYTHON); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -f "$(ECP5_BB)" || { echo "missing ECP5 cell library $(ECP5_BB)"; exit 1; }

# ============================================================================
# Pin plan
# ============================================================================

TRELLIS_DB   ?= $(dir $(shell command -v ecppack))../share/trellis/database
IODB         := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json

pins:
	$(PYTHON) tools/check_pins.py $(LPF) rtl/$(TOP).sv $(IODB)
	$(PYTHON) tools/pin_table.py --document $(LPF) $(IODB) | diff -u doc/pins_banks.rst - \
	  || { echo "doc/pins_banks.rst differs from tools/pin_table.py --document"; exit 1; }

# ============================================================================
# Lint
# ============================================================================

MEM_JSON     := $(BUILD)/lint/$(TOP).mem.json

# Memories written and read on different clocks, from the elaborated design
lint: tools
	verilator --lint-only -Wall -DSIM $(RTL_FILES) --top-module $(TOP)
	@mkdir -p $(BUILD)/lint && rm -f $(MEM_JSON)
	yosys -q -l $(BUILD)/lint/mem_clocks.log -p "read_slang -v $(ECP5_BB) --top $(TOP) $(RTL_FILES); \
	  hierarchy -top $(TOP); proc; flatten; opt_clean; memory_dff; memory_collect; write_json $(MEM_JSON)"
	$(PYTHON) tools/check_mem_clocks.py $(MEM_JSON) $(TOP)

# ============================================================================
# Reference model unit tests
# ============================================================================

pytest:
	$(PYTHON) -m pytest -q tests/model

# ============================================================================
# Place-and-route tools on doctored reports and logs
# ============================================================================

tools-test:
	$(PYTHON) -m pytest -q tests/tools

# ============================================================================
# Unit testbenches (each unit adds its own fragment)
# ============================================================================

UNIT_TARGETS :=
include $(wildcard tests/unit/*/unit.mk)
UNIT_TARGETS := $(sort $(UNIT_TARGETS) \
                  $(patsubst tests/unit/%/unit.mk,unit-%,$(wildcard tests/unit/*/unit.mk)))

unit: $(UNIT_TARGETS)

# ============================================================================
# Top-level testbench
# ============================================================================

include tests/top/top.mk
include tests/top/coverage.mk

# ============================================================================
# Synthesis and packing
# ============================================================================

SYNTH_JSON   := $(BUILD)/synth/$(TOP).json

synth: tools
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth $(STAMPS) --in $(RTL_FILES) flow/synth.sh --out $(SYNTH_JSON) -- \
	  flow/synth.sh $(TOP) $(SYNTH_JSON) $(BUILD)/synth/synth.log $(RTL_FILES)
	grep -A40 "Printing statistics" $(BUILD)/synth/$(TOP).stat | grep -E "LUT4|TRELLIS_FF|DP16KD|EHXPLLL|CCU2C|TRELLIS_DPR16X4" || true

pack: synth
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(SYNTH_JSON) --lpf $(LPF) --pack-only \
	  --log $(BUILD)/pack/pack.log > /dev/null
	@echo "pack: $(TOP) packed for LFE5U-85F-8BG381"

# Logic use of each unit, from a synthesis that keeps the hierarchy
UNITS_STAT := $(BUILD)/synth_units/$(TOP).stat.json

unit-use: tools
	@mkdir -p $(BUILD)/synth_units
	$(STAGE) synth_units $(STAMPS) --in $(RTL_FILES) flow/synth.sh flow/synth_units.sh --out $(UNITS_STAT) -- \
	  flow/synth_units.sh $(TOP) $(UNITS_STAT) $(BUILD)/synth_units/synth.log $(RTL_FILES)
	$(PYTHON) tools/unit_use.py $(UNITS_STAT)

# Tile-level flip-flop control sets of the netlist
control-sets: synth
	$(PYTHON) tools/control_sets.py $(SYNTH_JSON)

# ============================================================================
# Place and route, outside CI
# ============================================================================

# Placement regions stay off by default: the two transmit-port regions
# routed the netlist of 2f85418, but did not legalize that of 5b79fb3 in
# 24 minutes (runs/2026-12-21-pnr-closure.md). FLOORPLAN=1 with
# FLOORPLAN_REGIONS=tx0,tx5 applies them.
FLOORPLAN         ?=
FLOORPLAN_REGIONS ?= tx0,tx5
export FLOORPLAN FLOORPLAN_REGIONS

PNR_RUN   ?= flow/pnr.sh
PNR_SEEDS ?= 1 2 3 4

pnr: synth
	$(PNR_RUN) $(SYNTH_JSON) $(LPF) $(BUILD)/pnr/seed$(SEED) $(SEED)

# Each seed's own status is collected, so one failed seed fails the target
pnr-seeds: synth
	status=0; runs=""; \
	for seed in $(PNR_SEEDS); do \
	  $(PNR_RUN) $(SYNTH_JSON) $(LPF) $(BUILD)/pnr/seed$$seed $$seed & runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || status=1; done; \
	exit $$status

ooc: tools
	flow/ooc.sh $(BUILD)/ooc

# ============================================================================
# Planted faults: every row of tests/mutants.tsv must be caught
# ============================================================================

mutants:
	$(PYTHON) tools/mutants.py run

# ============================================================================
# Bounded equivalence of units with a released commit, outside CI
# ============================================================================

EQUIV_COMMIT ?= 4e76c95
EQUIV_UNITS  ?=

equiv:
	$(PYTHON) tools/equiv_check.py --commit $(EQUIV_COMMIT) $(EQUIV_UNITS)

# ============================================================================
# Protocol models, outside CI
# ============================================================================

include model/model.mk

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(BUILD)/*
