include tools/tools.mk

BUILD := build
BANK := tex_bank
TOP := tex_l1
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DELETE_ON_ERROR:
.PHONY: FORCE all synth-bank synth-top test model clean

all: place-bank

# sources of each level; the top reads the bank as a black box, so it takes the bank's port list alone
RTL_WRAPPERS := rtl/tex_sram_256x128.sv rtl/tex_sram_64x28.sv rtl/tex_regfile_64x64.sv rtl/tex_clock_gate.sv
RTL_$(BANK) := $(sort $(wildcard rtl/tex_bank*.sv)) $(RTL_WRAPPERS)
RTL_$(TOP) := $(filter-out $(wildcard rtl/tex_bank_*.sv),$(sort $(wildcard rtl/*.sv)))
SYNTH_VIEWS_$(TOP) := $(BUILD)/$(BANK)/tex_bank_ss.lib

# placement stages, each reading the database of the one before; macro placement and the power grid
# are written for each level (flow/LEVEL_macros.tcl, flow/LEVEL_power.tcl), the others are shared
STAGES := floorplan scan macros power global_place detail_place
LEVEL_STAGES := macros power
stage_script = flow/$(if $(filter $(2),$(LEVEL_STAGES)),$(1)_)$(2).tcl
PREVIOUS_scan := floorplan
PREVIOUS_macros := scan
PREVIOUS_power := macros
PREVIOUS_global_place := power
PREVIOUS_detail_place := global_place

FLOW_COMMON := flow/setup.tcl flow/platform.tcl

# $(1) level
define level_rules
$(BUILD)/$(1)/synth.stamp: FORCE
	@scripts/stamp $$@ tools/synth.tcl flow/platform.tcl constraints/$(1)_func.sdc $(RTL_$(1)) $(SYNTH_VIEWS_$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$(RUN_SYNTHESIS) $(1) $(BUILD)/$(1) constraints/$(1)_func.sdc $(RTL_$(1)) > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth_results.rpt

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v FORCE
	@scripts/stamp $$@ $$< flow/floorplan.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON)

$(foreach stage,$(filter-out floorplan,$(STAGES)),$(call stage_stamp,$(1),$(stage)))
$(foreach stage,$(STAGES),$(call stage_rule,$(1),$(stage)))
$(foreach stage,global_place detail_place,$(call report_rule,$(1),$(stage)))

$(BUILD)/$(1)/equivalence.stamp: $(BUILD)/$(1)/synth.v FORCE
	@scripts/stamp $$@ $$< tools/tools.mk $(RTL_$(1))

$(BUILD)/$(1)/equivalence.ok: $(BUILD)/$(1)/equivalence.stamp
	$$(call run_equivalence,$(1),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/stages,$(BUILD)/$(1)/equivalence,$(RTL_$(1)))
	touch $$@

$(foreach stage,global_place detail_place,$(call check_rule,$(1),$(stage)))
endef

# $(1) level, $(2) placement stage
define check_rule
$(BUILD)/$(1)/$(2)_equivalence.stamp: $(BUILD)/$(1)/$(2).odb FORCE
	@scripts/stamp $$@ $$< $(BUILD)/$(1)/$(2).v tools/tools.mk $(RTL_$(1))

$(BUILD)/$(1)/$(2)_equivalence.ok: $(BUILD)/$(1)/$(2)_equivalence.stamp
	$$(call run_equivalence,$(1),$(BUILD)/$(1)/$(2).v,$(BUILD)/$(1)/stages,$(BUILD)/$(1)/$(2)_equivalence,$(RTL_$(1)))
	touch $$@

$(BUILD)/$(1)/$(2)_floorplan_check.stamp: $(BUILD)/$(1)/$(2).odb FORCE
	@scripts/stamp $$@ $$< scripts/check_floorplan.tcl flow/$(1).tcl signoff/$(1).limits.toml $(FLOW_COMMON)

$(BUILD)/$(1)/$(2)_floorplan_check.ok: $(BUILD)/$(1)/$(2)_floorplan_check.stamp
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) $(RUN_ROUTER) scripts/check_floorplan.tcl > $(BUILD)/$(1)/$(2)_check_floorplan.log 2>&1 || (grep '^check_floorplan' $(BUILD)/$(1)/$(2)_check_floorplan.log; tail -3 $(BUILD)/$(1)/$(2)_check_floorplan.log; exit 1)
	@grep '^check_floorplan' $(BUILD)/$(1)/$(2)_check_floorplan.log
	touch $$@

endef

# $(1) level, $(2) stage
define stage_stamp
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(PREVIOUS_$(2)).odb FORCE
	@scripts/stamp $$@ $$< $(call stage_script,$(1),$(2)) flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON)

endef

define stage_rule
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(RUN_ROUTER) $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)

endef

define report_rule
$(BUILD)/$(1)/$(2)_report.stamp: $(BUILD)/$(1)/$(2).odb FORCE
	@scripts/stamp $$@ $$< flow/report_timing.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON)

$(BUILD)/$(1)/$(2)_timing.rpt: $(BUILD)/$(1)/$(2)_report.stamp
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) $(RUN_ROUTER) flow/report_timing.tcl > $(BUILD)/$(1)/$(2)_report.log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2)_report.log; exit 1)
	@grep -E '^(wns|tns|cells|utilization|channel)' $(BUILD)/$(1)/$(2)_summary.txt

endef

$(eval $(call level_rules,$(BANK)))
$(eval $(call level_rules,$(TOP)))

# bank targets
synth-bank: $(BUILD)/$(BANK)/synth.v
floorplan-bank: $(BUILD)/$(BANK)/floorplan.odb
scan-bank: $(BUILD)/$(BANK)/scan.odb
macros-bank: $(BUILD)/$(BANK)/macros.odb
power-bank: $(BUILD)/$(BANK)/power.odb
global-place-bank: $(BUILD)/$(BANK)/global_place.odb $(BUILD)/$(BANK)/global_place_timing.rpt
detail-place-bank: $(BUILD)/$(BANK)/detail_place.odb $(BUILD)/$(BANK)/detail_place_timing.rpt
place-bank: global-place-bank detail-place-bank
equivalence-bank: $(BUILD)/$(BANK)/equivalence.ok
check-floorplan-bank: $(BUILD)/$(BANK)/detail_place_floorplan_check.ok

# the flow check that CI runs: the bank through placement, its floorplan targets, and the equivalence of
# its last netlist with the RTL; flow-cases shows each check failing on a bad input
flow-check-bank: place-bank $(BUILD)/$(BANK)/detail_place_floorplan_check.ok $(BUILD)/$(BANK)/detail_place_equivalence.ok
flow-cases:
	scripts/run_flow_cases

# top targets; these run once flow/tex_l1.tcl, flow/tex_l1_macros.tcl and flow/tex_l1_power.tcl hold the
# top's floorplan, and once the bank's slow view exists for synthesis
synth-top: $(BUILD)/$(TOP)/synth.v
floorplan-top: $(BUILD)/$(TOP)/floorplan.odb
scan-top: $(BUILD)/$(TOP)/scan.odb
macros-top: $(BUILD)/$(TOP)/macros.odb
power-top: $(BUILD)/$(TOP)/power.odb
global-place-top: $(BUILD)/$(TOP)/global_place.odb $(BUILD)/$(TOP)/global_place_timing.rpt
detail-place-top: $(BUILD)/$(TOP)/detail_place.odb $(BUILD)/$(TOP)/detail_place_timing.rpt
place-top: global-place-top detail-place-top
equivalence-top: $(BUILD)/$(TOP)/equivalence.ok
check-floorplan-top: $(BUILD)/$(TOP)/detail_place_floorplan_check.ok

test:
	@echo "make test: the testbench targets are not written yet" >&2
	@exit 1

model:
	model/murphi/run_models.sh

clean:
	rm -rf $(BUILD)/$(BANK) $(BUILD)/$(TOP) $(BUILD)/flow_cases

.PHONY: floorplan-bank scan-bank macros-bank power-bank global-place-bank detail-place-bank place-bank
.PHONY: equivalence-bank check-floorplan-bank flow-check-bank flow-cases
.PHONY: floorplan-top scan-top macros-top power-top global-place-top detail-place-top place-top
.PHONY: equivalence-top check-floorplan-top
FORCE:
