# Hand-off views of the final block, and their read-back checks

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF)/logs
FINAL_BASE = $(basename $(FINAL))
RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
STA = sta -no_init -exit -threads $(THREADS)

# Ports whose slack the timing model must reproduce, one of each interface
MODEL_INPUTS = beam_valid demod_timestamp[0] ahb_hwdata[0] ahb_haddr[3]
MODEL_OUTPUTS = demod_handover_valid steer_valid ahb_hrdata[0]

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,bte_top.odb bte_top.gds bte_top.lef bte_top.v bte_top_supplies.v \
	bte_top_slow.spef bte_top_fast.spef bte_func.sdc bte_shift.sdc bte_top_slow.lib bte_top_fast.lib \
	bte_skew_plan.csv)

.PHONY: handoff handoff-views handoff-check handoff-cases

handoff: handoff-check
	@ls -l $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF)/bte_top.odb: $(FINAL)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/bte_top.gds: $(FINAL_BASE).gds
	mkdir -p $(HANDOFF)
	cp $< $@

# Abstract, netlists and parasitics
# The platform's extraction rules hold one process corner, so the fast SPEF
# is a copy of the slow one and both corners share one RC.
$(HANDOFF)/bte_top.lef $(HANDOFF)/bte_top.v $(HANDOFF)/bte_top_supplies.v $(HANDOFF)/bte_top_slow.spef &: \
		$(FINAL) flow/handoff/physical.tcl
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	FINAL=$(FINAL) HANDOFF=$(HANDOFF) RCX_RULES=$(RCX_RULES) \
		$(OPENROAD) -log $(HANDOFF_LOGS)/physical.log flow/handoff/physical.tcl

$(HANDOFF)/bte_top_fast.spef: $(HANDOFF)/bte_top_slow.spef
	cp $< $@

# Stand-alone constraints, and those of the timing model
HANDOFF_SDC_INPUTS = $(HANDOFF)/bte_top_slow.spef $(HANDOFF)/bte_top_fast.spef flow/handoff/constraints.tcl flow/setup.tcl

$(HANDOFF)/bte_func.sdc $(HANDOFF_WORK)/bte_func_model.sdc &: constraints/bte_func.sdc $(HANDOFF_SDC_INPUTS)
	STAGE_INPUT=$(FINAL) MODE=func HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
		$(OPENROAD) -log $(HANDOFF_LOGS)/sdc_func.log flow/handoff/constraints.tcl

$(HANDOFF)/bte_shift.sdc: constraints/bte_shift.sdc $(HANDOFF_SDC_INPUTS)
	STAGE_INPUT=$(FINAL) MODE=shift HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
		$(OPENROAD) -log $(HANDOFF_LOGS)/sdc_shift.log flow/handoff/constraints.tcl

# Timing models, one corner a session, with the block's own port slacks
$(HANDOFF)/bte_top_%.lib $(HANDOFF_WORK)/bte_top_%_ports.txt &: $(HANDOFF_WORK)/bte_func_model.sdc \
		$(HANDOFF)/bte_top_%.spef flow/handoff/timing_model.tcl
	FINAL=$(FINAL) CORNER=$* HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
		MODEL_INPUTS='$(MODEL_INPUTS)' MODEL_OUTPUTS='$(MODEL_OUTPUTS)' \
		$(OPENROAD) -log $(HANDOFF_LOGS)/model_$*.log flow/handoff/timing_model.tcl

# Skew plan with the offsets measured on the hand-off parasitics. A fault of
# the clock check is a finding of the design, not of the hand-off, so the
# table is written either way, and the line that writes it gives each
# corner's verdict.
$(HANDOFF)/bte_skew_plan.csv: $(HANDOFF)/bte_top_slow.spef $(HANDOFF)/bte_top_fast.spef \
		scripts/check_clock.tcl flow/skew_plan.tcl flow/handoff/skew_table.tcl
	for corner in slow fast; do \
		STAGE_INPUT=$(FINAL) CORNER=$$corner SPEF=$(HANDOFF)/bte_top_$$corner.spef \
			timeout 900 $(OPENROAD) scripts/check_clock.tcl > $(HANDOFF_LOGS)/clock_$$corner.log 2>&1 || true; \
	done
	tclsh flow/handoff/skew_table.tcl flow/skew_plan.tcl $(HANDOFF_LOGS)/clock_slow.log \
		$(HANDOFF_LOGS)/clock_fast.log $@

# Read-back of every view by the tool that takes it
handoff-check: $(HANDOFF_VIEWS)
	LEF=$(HANDOFF)/bte_top.lef NETLIST=$(HANDOFF)/bte_top.v \
		$(OPENROAD) -log $(HANDOFF_LOGS)/check_lef.log scripts/check_handoff_lef.tcl
	NETLIST=$(HANDOFF)/bte_top.v SUPPLIES=0 \
		$(OPENROAD) -log $(HANDOFF_LOGS)/check_netlist.log scripts/check_handoff_netlist.tcl
	NETLIST=$(HANDOFF)/bte_top_supplies.v SUPPLIES=1 \
		$(OPENROAD) -log $(HANDOFF_LOGS)/check_netlist_supplies.log scripts/check_handoff_netlist.tcl
	for corner in slow fast; do \
		LIBERTY=$(HANDOFF)/bte_top_$$corner.lib PORTS=$(HANDOFF_WORK)/bte_top_$${corner}_ports.txt \
			SDC=$(HANDOFF_WORK)/bte_func_model.sdc NETLIST=$(HANDOFF)/bte_top.v \
			$(STA) scripts/check_handoff_liberty.tcl | tee $(HANDOFF_LOGS)/check_liberty_$$corner.log || exit 1; \
	done
	for mode in func shift; do \
		SDC=$(HANDOFF)/bte_$$mode.sdc NETLIST=$(HANDOFF)/bte_top.v \
			$(STA) scripts/check_handoff_sdc.tcl | tee $(HANDOFF_LOGS)/check_sdc_$$mode.log || exit 1; \
	done
	for corner in slow fast; do \
		SPEF=$(HANDOFF)/bte_top_$$corner.spef NETLIST=$(HANDOFF)/bte_top.v \
			$(STA) scripts/check_handoff_spef.tcl | tee $(HANDOFF_LOGS)/check_spef_$$corner.log || exit 1; \
	done

# Every read-back check on a damaged copy of its view, each of which must fail
HANDOFF_CASES = $(HANDOFF)/cases

define handoff_case
	python3 tests/cases/handoff/damage.py $(1) $(2) $(HANDOFF_CASES)/$(notdir $(2))
	if $(3) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
		echo "handoff case $(1) passed its check, but must fail"; exit 1; fi
	@grep -h "FAIL" $(HANDOFF_CASES)/$(1).log
endef

handoff-cases: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_CASES)
	$(call handoff_case,lef_pin,$(HANDOFF)/bte_top.lef,LEF=$(HANDOFF_CASES)/bte_top.lef NETLIST=$(HANDOFF)/bte_top.v \
		$(OPENROAD) scripts/check_handoff_lef.tcl)
	$(call handoff_case,netlist_supply,$(HANDOFF)/bte_top_supplies.v,NETLIST=$(HANDOFF_CASES)/bte_top_supplies.v SUPPLIES=1 \
		$(OPENROAD) scripts/check_handoff_netlist.tcl)
	$(call handoff_case,liberty_arc,$(HANDOFF)/bte_top_slow.lib,LIBERTY=$(HANDOFF_CASES)/bte_top_slow.lib \
		PORTS=$(HANDOFF_WORK)/bte_top_slow_ports.txt SDC=$(HANDOFF_WORK)/bte_func_model.sdc NETLIST=$(HANDOFF)/bte_top.v \
		$(STA) scripts/check_handoff_liberty.tcl)
	$(call handoff_case,sdc_port,$(HANDOFF)/bte_func.sdc,SDC=$(HANDOFF_CASES)/bte_func.sdc NETLIST=$(HANDOFF)/bte_top.v \
		$(STA) scripts/check_handoff_sdc.tcl)
	$(call handoff_case,spef_net,$(HANDOFF)/bte_top_slow.spef,SPEF=$(HANDOFF_CASES)/bte_top_slow.spef NETLIST=$(HANDOFF)/bte_top.v \
		$(STA) scripts/check_handoff_spef.tcl)
	@echo "handoff cases: every damaged view fails its check"
