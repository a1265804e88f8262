# Ferberite-BTE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
GPL_TIMING_DRIVEN ?= 1
DESIGN_JSON ?= design.json
export FLOW_HOME BUILD THREADS GPL_TIMING_DRIVEN

# Synthesis by OpenROAD-flow-scripts
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 is barred because it has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ASAP7_USE_VT := $(shell sed -n 's/^export ASAP7_USE_VT ?= //p' flow/config.mk)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(BUILD)/orfs) DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/bte/base
SYNTH_NETLIST = $(ORFS_RESULTS)/1_2_yosys.v
STAGES = $(BUILD)/bte
OPENROAD = openroad -no_init -exit -threads $(THREADS)
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON))
SDC = constraints/bte_func.sdc constraints/bte_shift.sdc

.PHONY: synth cells floorplan place ci-flow check-flow check-floorplan clean-flow

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) flow/config.mk flow/synth.sdc
	$(ORFS) $(abspath $@)

# Cells by unit, from a hierarchical run beside the flat one
cells: $(STAGES)/cells_by_unit.txt

$(STAGES)/cells_by_unit.txt: $(RTL) flow/count_cells.tcl
	mkdir -p $(STAGES)/logs
	RTL_FILES='$(RTL)' RTL_INCLUDES='$(RTL_INCLUDES)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' OUT=$@ yosys -q -l $(STAGES)/logs/cells.log -c flow/count_cells.tcl
	cat $@

# Implementation stages, each restartable from the database before it
define stage
$(STAGES)/$(1).odb: $(2) flow/$(3).tcl flow/setup.tcl $(SDC)
	mkdir -p $(STAGES)/logs $(STAGES)/reports
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ \
		$(OPENROAD) -log $(STAGES)/logs/$(1).log flow/$(3).tcl
endef
$(eval $(call stage,2_1_floorplan,$(SYNTH_NETLIST),floorplan))
$(eval $(call stage,2_2_grid,$(STAGES)/2_1_floorplan.odb,grid))
$(eval $(call stage,2_3_scan,$(STAGES)/2_2_grid.odb,scan))
$(eval $(call stage,3_1_global_place,$(STAGES)/2_3_scan.odb,global_place))
$(eval $(call stage,3_2_repair_design,$(STAGES)/3_1_global_place.odb,repair_design))
$(eval $(call stage,3_3_detail_place,$(STAGES)/3_2_repair_design.odb,detail_place))
$(eval $(call stage,3_4_placed,$(STAGES)/3_3_detail_place.odb,repair_timing))

floorplan: $(STAGES)/2_3_scan.odb

place: $(STAGES)/3_4_placed.odb

# Flow checks that CI runs on the legally placed design
CHECKED = $(STAGES)/3_3_detail_place.odb

check-flow: $(CHECKED)
	MODE=func STAGE_INPUT=$< $(OPENROAD) -log $(STAGES)/logs/check_func.log scripts/check_constraints.tcl
	MODE=shift OTHER_MODE=func STAGE_INPUT=$< $(OPENROAD) -log $(STAGES)/logs/check_shift.log scripts/check_constraints.tcl
	STAGE_INPUT=$< $(OPENROAD) -log $(STAGES)/logs/check_layout.log scripts/check_layout.tcl

check-floorplan: $(CHECKED) $(STAGES)/2_3_scan.odb
	STAGE_INPUT=$< START_INPUT=$(STAGES)/2_3_scan.odb $(OPENROAD) -log $(STAGES)/logs/check_floorplan.log scripts/check_floorplan.tcl

ci-flow: check-flow check-floorplan

clean-flow:
	rm -rf $(BUILD)/orfs $(STAGES)

# Function: lock, design, bench and mutants by signoff, and the model's own tests
SIGNOFF = signoff run signoff/bte.toml -j $(THREADS)

.PHONY: bench mutants test cases early ci picture

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff/mutants

test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 model/generate.py

# Constraints and taps of the legally placed design
early: $(CHECKED)
	$(SIGNOFF) --early $(CHECKED) --out $(BUILD)/signoff/early

# The test command of CI. Global placement goes without its timing-driven
# mode here, since CI judges constraints, legality and supplies, not slack.
ci:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci
	$(MAKE) test
	$(MAKE) ci-flow early GPL_TIMING_DRIVEN=0

# Layout picture for the README, generated from the placed database
picture: $(STAGES)/3_3_detail_place.odb
	STAGE_INPUT=$< PICTURE=$(BUILD)/placed.ppm $(OPENROAD) scripts/layout_picture.tcl
	convert $(BUILD)/placed.ppm doc/placed.png
