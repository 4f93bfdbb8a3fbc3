include tools/tools.mk

BUILD := build
BANK := tex_bank
TOP := tex_l1
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DELETE_ON_ERROR:
.PHONY: FORCE all synth-bank synth-top check model clean signoff signoff-base

all: place-bank

# sources of each level; the top reads the bank as a black box, so it takes the bank's port list alone
RTL_WRAPPERS := rtl/tex_sram_256x128.sv rtl/tex_sram_64x28.sv rtl/tex_regfile_64x64.sv rtl/tex_clock_gate.sv
RTL_$(BANK) := $(sort $(wildcard rtl/tex_bank*.sv)) $(RTL_WRAPPERS)
RTL_$(TOP) := $(filter-out $(wildcard rtl/tex_bank_*.sv),$(sort $(wildcard rtl/*.sv)))

# the top reads each bank by its abstract and its timing views, synthesis by the slow one alone
VIEW_CORNERS := slow fast typical
BANK_VIEWS := $(BUILD)/$(BANK)/$(BANK).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(BANK)/$(BANK)_$(corner).lib)
SYNTH_VIEWS_$(TOP) := $(BUILD)/$(BANK)/$(BANK)_slow.lib
BLOCK_VIEWS_$(TOP) := $(BANK_VIEWS)

# placement stages, each reading the database of the one before; macro placement and the power grid
# are written for each level (flow/LEVEL_macros.tcl, flow/LEVEL_power.tcl), the others are shared
STAGES := floorplan scan macros power global_place scan_chains detail_place clock_tree global_route detail_route eco final
LEVEL_STAGES := macros power
stage_script = flow/$(if $(filter $(2),$(LEVEL_STAGES) $(LEVEL_STAGES_$(1))),$(1)_)$(2).tcl

# The top's clock tree drives each bank's clock pin early by the bank's insertion delay, measured on the
# routed bank; its global route balances the banks again on the routed wires, and its final stage adds
# the banks' registers to the clock report.
LEVEL_STAGES_$(TOP) := clock_tree global_route final
STAGE_INPUTS_$(TOP)_clock_tree := $(BUILD)/$(TOP)/bank_insertion.txt flow/tex_l1_bank_clock.tcl flow/clock_levels.tcl
STAGE_INPUTS_$(BANK)_clock_tree := flow/clock_levels.tcl
STAGE_INPUTS_$(TOP)_global_route := $(BUILD)/$(TOP)/bank_insertion.txt flow/tex_l1_bank_clock.tcl
STAGE_INPUTS_$(TOP)_eco := $(BUILD)/$(TOP)/bank_insertion.txt flow/tex_l1_bank_clock.tcl flow/clock_levels.tcl
STAGE_INPUTS_$(BANK)_eco := flow/clock_levels.tcl
STAGE_INPUTS_$(TOP)_final := $(BUILD)/$(TOP)/bank_insertion.txt flow/tex_l1_bank_clock.tcl flow/final.tcl

# The equivalence check takes the scan outputs off the netlist's port list line by line, which misses the
# last port of the list, where the top's scan_out stands, so the top's final netlist is checked from a
# copy that lists scan_out before scan_in.
equivalence_netlist = $(or $(EQUIVALENCE_NETLIST_$(1)_$(2)),$(BUILD)/$(1)/$(2).v)
EQUIVALENCE_NETLIST_$(TOP)_final := $(BUILD)/$(TOP)/final_equivalence.v
PREVIOUS_scan := floorplan
PREVIOUS_macros := scan
PREVIOUS_power := macros
PREVIOUS_global_place := power
PREVIOUS_scan_chains := global_place
PREVIOUS_detail_place := scan_chains
PREVIOUS_clock_tree := detail_place
PREVIOUS_global_route := clock_tree
PREVIOUS_detail_route := global_route
PREVIOUS_eco := detail_route
PREVIOUS_final := eco

FLOW_COMMON := flow/setup.tcl flow/platform.tcl flow/macro_place.tcl flow/supply_checks.tcl flow/clock_report.tcl $(wildcard tools/hooks/*.tcl)

# $(1) level
define level_rules
$(BUILD)/$(1)/synth.stamp: $(SYNTH_VIEWS_$(1)) FORCE
	@scripts/stamp $$@ tools/synth.tcl flow/platform.tcl constraints/$(1)_func.sdc $(RTL_$(1)) $(SYNTH_VIEWS_$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$(RUN_SYNTHESIS) $(1) $(BUILD)/$(1) constraints/$(1)_func.sdc $(RTL_$(1)) > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth_results.rpt

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $(BLOCK_VIEWS_$(1)) FORCE
	@scripts/stamp $$@ $$< flow/floorplan.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON) $(BLOCK_VIEWS_$(1))

$(foreach stage,$(filter-out floorplan,$(STAGES)),$(call stage_stamp,$(1),$(stage)))
$(foreach stage,$(STAGES),$(call stage_rule,$(1),$(stage)))
$(foreach stage,global_place detail_place,$(call report_rule,$(1),$(stage)))

$(BUILD)/$(1)/equivalence.stamp: $(BUILD)/$(1)/synth.v FORCE
	@scripts/stamp $$@ $$< tools/tools.mk $(RTL_$(1))

$(BUILD)/$(1)/equivalence.ok: $(BUILD)/$(1)/equivalence.stamp
	$$(call run_equivalence,$(1),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/stages,$(BUILD)/$(1)/equivalence,$(RTL_$(1)))
	touch $$@

$(foreach stage,global_place detail_place final,$(call check_rule,$(1),$(stage)))
endef

# $(1) level, $(2) placement stage
define check_rule
$(call equivalence_rule,$(1),$(2),$(BUILD)/$(1),$(call equivalence_netlist,$(1),$(2)),$(RTL_$(1)))
$(BUILD)/$(1)/$(2)_floorplan_check.stamp: $(BUILD)/$(1)/$(2).odb FORCE
	@scripts/stamp $$@ $$< scripts/check_floorplan.tcl flow/$(1).tcl signoff/$(1).limits.toml $(FLOW_COMMON)

$(BUILD)/$(1)/$(2)_floorplan_check.ok: $(BUILD)/$(1)/$(2)_floorplan_check.stamp
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) $(RUN_ROUTER) scripts/check_floorplan.tcl > $(BUILD)/$(1)/$(2)_check_floorplan.log 2>&1 || (grep '^check_floorplan' $(BUILD)/$(1)/$(2)_check_floorplan.log; tail -3 $(BUILD)/$(1)/$(2)_check_floorplan.log; exit 1)
	@grep '^check_floorplan' $(BUILD)/$(1)/$(2)_check_floorplan.log
	touch $$@

endef

# equivalence of a level's netlist at a stage with the RTL, the hints taken from its synthesis; $(1) level,
# $(2) stage, $(3) folder of the level, $(4) netlist, $(5) sources
define equivalence_rule
$(3)/$(2)_equivalence.stamp: $(3)/$(2).odb $(filter-out $(3)/$(2).v,$(4)) FORCE
	@scripts/stamp $$@ $$< $(4) tools/tools.mk $(5)

$(3)/$(2)_equivalence.ok: $(3)/$(2)_equivalence.stamp
	$$(call run_equivalence,$(1),$(4),$(3)/stages,$(3)/$(2)_equivalence,$(5))
	touch $$@

endef

# $(1) level, $(2) stage
define stage_stamp
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(PREVIOUS_$(2)).odb $(STAGE_INPUTS_$(1)_$(2)) FORCE
	@scripts/stamp $$@ $$< $(call stage_script,$(1),$(2)) flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON) $(BLOCK_VIEWS_$(1)) $(STAGE_INPUTS_$(1)_$(2))

endef

define stage_rule
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(RUN_ROUTER) $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)

endef

define report_rule
$(BUILD)/$(1)/$(2)_report.stamp: $(BUILD)/$(1)/$(2).odb FORCE
	@scripts/stamp $$@ $$< flow/report_timing.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON) $(BLOCK_VIEWS_$(1))

$(BUILD)/$(1)/$(2)_timing.rpt: $(BUILD)/$(1)/$(2)_report.stamp
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) $(RUN_ROUTER) flow/report_timing.tcl > $(BUILD)/$(1)/$(2)_report.log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2)_report.log; exit 1)
	@grep -E '^(wns|tns|cells|utilization|channel)' $(BUILD)/$(1)/$(2)_summary.txt

endef

# Hand-off views of a hardened level: the abstract, and one timing view a corner, each written in a
# session that has only that corner loaded. They come from the routed level; CI, which routes nothing,
# takes them from the placed one (VIEW_STAGE=detail_place).
VIEW_STAGE ?= final
define view_rules
$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/$(VIEW_STAGE).odb FORCE
	@scripts/stamp $$@ $$< flow/abstract.tcl flow/$(1).tcl $(FLOW_COMMON)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.stamp
	VIEW_STAGE=$(VIEW_STAGE) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(RUN_ROUTER) flow/abstract.tcl > $(BUILD)/$(1)/abstract.log 2>&1 || (tail -20 $(BUILD)/$(1)/abstract.log; exit 1)

$(foreach corner,$(VIEW_CORNERS),$(call timing_view_rule,$(1),$(corner)))
endef

# $(1) level, $(2) corner. A routed level's view also takes each input's wire inside the level into its pin
# capacitance, which the router's view leaves out.
define timing_view_rule
$(BUILD)/$(1)/$(1)_$(2).stamp: $(BUILD)/$(1)/$(VIEW_STAGE).odb FORCE
	@scripts/stamp $$@ $$< flow/timing_view.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON) scripts/view_port_caps.py

$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/$(1)_$(2).stamp
	VIEW_STAGE=$(VIEW_STAGE) CORNER=$(2) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(RUN_ROUTER) flow/timing_view.tcl > $(BUILD)/$(1)/timing_view_$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/timing_view_$(2).log; exit 1)
	$(if $(filter final,$(VIEW_STAGE)),$(PYTHON_EXE) scripts/view_port_caps.py --lib $$@ --spef $(BUILD)/$(1)/final.spef)

endef

# GDS of a routed level: the final DEF streamed with the platform's layer map, the cells' layouts and the
# hardened blocks' GDS merged in; the memories have no layout and stay empty cells
PYTHON_EXE ?= python3
define gds_rule
$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/final.odb scripts/gds_merge.py $(BLOCK_GDS_$(1))
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/$(1)/final.def --lyt $$$$(tclsh scripts/platform_files.tcl lyt) \
	  --lef $$$$(tclsh scripts/platform_files.tcl lef) $(filter %.lef,$(BLOCK_VIEWS_$(1))) \
	  --gds $$$$(tclsh scripts/platform_files.tcl gds) $(BLOCK_GDS_$(1)) --empty 'fake*' --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || (tail -5 $(BUILD)/$(1)/gds.log; exit 1)
	@tail -1 $(BUILD)/$(1)/gds.log

endef

# Scan flush of a level's final netlist through every chain, and once more with one link cut, which
# must fail; $(1) level, $(2) its folder
define scan_flush_rule
$(2)/scan_flush.stamp: $(2)/final.odb FORCE
	@scripts/stamp $$@ $$< $(2)/final.v $(2)/scan_chains.txt scripts/scan_flush scripts/scan_flush.py tools/tools.mk

$(2)/scan_flush.ok: $(2)/scan_flush.stamp
	scripts/scan_flush $(2)/final.v $(2)/scan_chains.txt $(1) $(2)/scan_flush
	touch $$@

$(2)/scan_flush_cut.ok: $(2)/scan_flush.stamp
	scripts/scan_flush $(2)/final.v $(2)/scan_chains.txt $(1) $(2)/scan_flush_cut $(SCAN_CUT_$(1))
	touch $$@

endef
SCAN_CUT_$(BANK) := 2:700

# early sign-off of a level, constraints in every mode and corner and the taps, on its placed layout or,
# for a level that CI does not place, on its synthesized netlist; $(1) level, $(2) input, $(3) name of the run
define early_rule
$(BUILD)/$(1)/$(3).stamp: $(2) $(BLOCK_VIEWS_$(1)) FORCE
	@scripts/stamp $$@ $(2) signoff/$(1).toml signoff/$(1).limits.toml $(wildcard constraints/$(1)_*.sdc) $(BLOCK_VIEWS_$(1))

$(BUILD)/$(1)/$(3).ok: $(BUILD)/$(1)/$(3).stamp
	signoff run signoff/$(1).toml --early $(2) --out $(BUILD)/signoff_$(3)_$(1) -j $(THREADS) > $(BUILD)/$(1)/$(3).log 2>&1; status=$$$$?; grep -E '^(PASS|FAIL|SIGNOFF)|^ +fail' $(BUILD)/$(1)/$(3).log; exit $$$$status
	touch $$@

endef

# each mode's constraints read by the router on the placed level, with the blocks' slow views
MODES := func shift capture
define mode_rule
$(BUILD)/$(1)/$(2)_mode.stamp: $(BUILD)/$(1)/detail_place.odb FORCE
	@scripts/stamp $$@ $$< flow/check_modes.tcl constraints/$(1)_$(2).sdc $(FLOW_COMMON) $(BLOCK_VIEWS_$(1))

$(BUILD)/$(1)/$(2)_mode.ok: $(BUILD)/$(1)/$(2)_mode.stamp
	SDC_FILE=constraints/$(1)_$(2).sdc LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(RUN_ROUTER) flow/check_modes.tcl > $(BUILD)/$(1)/$(2)_mode.log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2)_mode.log; exit 1)
	@grep '^constraints of' $(BUILD)/$(1)/$(2)_mode.log
	touch $$@

endef

$(eval $(call level_rules,$(BANK)))
$(eval $(call view_rules,$(BANK)))
$(eval $(call gds_rule,$(BANK)))
$(eval $(call scan_flush_rule,$(BANK),$(BUILD)/$(BANK)))
$(foreach level,$(BANK) $(TOP),$(foreach mode,$(MODES),$(eval $(call mode_rule,$(level),$(mode)))))
$(eval $(call early_rule,$(BANK),$(BUILD)/$(BANK)/detail_place.def,early))
$(eval $(call early_rule,$(TOP),$(BUILD)/$(TOP)/detail_place.def,early))
$(eval $(call early_rule,$(TOP),$(BUILD)/$(TOP)/synth.v,early_synth))
$(BUILD)/$(BANK)/detail_place.def $(BUILD)/$(TOP)/detail_place.def: %/detail_place.def: %/detail_place.odb
$(eval $(call level_rules,$(TOP)))

# the bank's insertion delay at each corner, measured on its routed layout, for the top's clock tree
$(BUILD)/$(TOP)/bank_insertion.stamp: $(BUILD)/$(BANK)/final.odb FORCE
	@scripts/stamp $@ $< $(BUILD)/$(BANK)/final.spef flow/tex_l1_bank_insertion.tcl flow/$(BANK).tcl constraints/$(BANK)_func.sdc $(FLOW_COMMON)

$(BUILD)/$(TOP)/bank_insertion.txt: $(BUILD)/$(TOP)/bank_insertion.stamp
	BANK_INSERTION_FILE=$@ LEVEL=$(BANK) BUILD_DIR=$(BUILD)/$(BANK) $(RUN_ROUTER) flow/tex_l1_bank_insertion.tcl > $(BUILD)/$(TOP)/bank_insertion.log 2>&1 || (tail -20 $(BUILD)/$(TOP)/bank_insertion.log; exit 1)
	@grep '^bank insertion' $(BUILD)/$(TOP)/bank_insertion.log

BLOCK_GDS_$(TOP) := $(BUILD)/$(BANK)/$(BANK).gds
$(eval $(call gds_rule,$(TOP)))

# $(1) folder of the top
define top_equivalence_netlist_rule
$(1)/final_equivalence.v: $(1)/final.odb
	sed -e '/^ *scan_in,$$$$/{N;s/^\( *\)scan_in,\n *scan_out);$$$$/\1scan_out,\n\1scan_in);/}' $(1)/final.v > $$@
	@grep -q '^ *scan_out,$$$$' $$@ || (echo "$$@: scan_out is not on a line of its own in the port list"; exit 1)

endef
$(eval $(call top_equivalence_netlist_rule,$(BUILD)/$(TOP)))

# The top's equivalence takes each bank as the cell of its slow view, as synthesis does, by a path
# resolved for the checker, which works in its own folder. Both clocks are named, since the ring node's
# registers run on ring_clk.
TOP_EQUIVALENCE := $(foreach stage,equivalence detail_place_equivalence global_place_equivalence final_equivalence,$(BUILD)/$(TOP)/$(stage).ok)
$(TOP_EQUIVALENCE): EQUIVALENCE_LIBS += $(realpath $(BUILD)/$(BANK)/$(BANK)_slow.lib)
$(TOP_EQUIVALENCE): EQUIVALENCE_CLOCKS = clk ring_clk

# Scan flush of the top's final netlist with the banks' routed one: its own chains and those through the
# banks, then once more with a link of a core chain cut, which must fail; $(1) folder of the top, $(2)
# folder of the bank
SCAN_CUT_$(TOP) := 26:700
define top_scan_flush_rules
$(1)/scan_flush.stamp: $(1)/final.odb FORCE
	@scripts/stamp $$@ $$< $(1)/final.v $(1)/scan_chains.txt $(2)/final.v $(2)/scan_chains.txt \
	  flow/$(TOP).tcl scripts/tex_l1_scan_flush.py scripts/scan_flush scripts/scan_flush.py tools/tools.mk

$(1)/scan_flush_in/chains.txt: $(1)/scan_flush.stamp
	$$(PYTHON_EXE) scripts/tex_l1_scan_flush.py --netlist $(1)/final.v --chains $(1)/scan_chains.txt \
	  --block-netlist $(2)/final.v --block-chains $(2)/scan_chains.txt --top $(TOP) \
	  --first $$$$(echo 'source flow/$(TOP).tcl; puts [lmap chains $$$$scan_block_chains { lindex $$$$chains 2 }]' | tclsh) \
	  --out $(1)/scan_flush_in

$(1)/scan_flush.ok: $(1)/scan_flush_in/chains.txt
	scripts/scan_flush $(1)/scan_flush_in/netlist.v $$< $(TOP)_flush $(1)/scan_flush
	touch $$@

$(1)/scan_flush_cut.ok: $(1)/scan_flush_in/chains.txt
	scripts/scan_flush $(1)/scan_flush_in/netlist.v $$< $(TOP)_flush $(1)/scan_flush_cut $(SCAN_CUT_$(TOP))
	touch $$@

endef
$(eval $(call top_scan_flush_rules,$(BUILD)/$(TOP),$(BUILD)/$(BANK)))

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
views-bank: $(BANK_VIEWS)
clock-tree-bank: $(BUILD)/$(BANK)/clock_tree.odb
route-bank: $(BUILD)/$(BANK)/final.odb
gds-bank: $(BUILD)/$(BANK)/$(BANK).gds
scan-flush-bank: $(BUILD)/$(BANK)/scan_flush.ok $(BUILD)/$(BANK)/scan_flush_cut.ok
equivalence-final-bank: $(BUILD)/$(BANK)/final_equivalence.ok

# the flow check that CI runs: the bank through placement, its floorplan targets, and the equivalence of
# its last netlist with the RTL; flow-cases shows each check failing on a bad input
flow-check-bank: place-bank $(BUILD)/$(BANK)/detail_place_floorplan_check.ok $(BUILD)/$(BANK)/detail_place_equivalence.ok
flow-cases:
	scripts/run_flow_cases
constraints-bank: $(foreach mode,$(MODES),$(BUILD)/$(BANK)/$(mode)_mode.ok)
constraints-top: $(foreach mode,$(MODES),$(BUILD)/$(TOP)/$(mode)_mode.ok)
early-bank: $(BUILD)/$(BANK)/early.ok
early-top: $(BUILD)/$(TOP)/early.ok
early-synth-top: $(BUILD)/$(TOP)/early_synth.ok

# Everything of the flow that CI runs: the bank's flow check and its bad inputs, the early sign-off of the
# placed bank, and that of the top on its netlist, since CI places the bank alone. Two steps run side by
# side, each on its own threads.
ci-flow:
	$(MAKE) -j 2 VIEW_STAGE=detail_place flow-check-bank flow-cases early-bank early-synth-top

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
clock-tree-top: $(BUILD)/$(TOP)/clock_tree.odb
route-top: $(BUILD)/$(TOP)/final.odb
gds-top: $(BUILD)/$(TOP)/$(TOP).gds
scan-flush-top: $(BUILD)/$(TOP)/scan_flush.ok $(BUILD)/$(TOP)/scan_flush_cut.ok
equivalence-final-top: $(BUILD)/$(TOP)/final_equivalence.ok

# picture of the placed top for the documents
image-top: doc/tex_l1_placed.png
doc/tex_l1_placed.png: $(BUILD)/$(TOP)/detail_place.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(BUILD)/$(BANK)/$(BANK).lef" DEF_FILE=$(BUILD)/$(TOP)/detail_place.def \
	  IMAGE_FILE=$(BUILD)/$(TOP)/detail_place_wide.png openroad -exit -no_splash -threads $(THREADS) scripts/layout_image.tcl \
	  > $(BUILD)/$(TOP)/image.log 2>&1 || (tail -5 $(BUILD)/$(TOP)/image.log; exit 1)
	magick $(BUILD)/$(TOP)/detail_place_wide.png -resize 800x -colors 32 $@

# pictures of the routed levels, their wires without the supply grid and the fill; $(1) picture, $(2)
# folder of the level, $(3) abstracts of its blocks, $(4) size
define routed_image_rule
$(1): $(2)/final.odb scripts/routed_image.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(3)" DEF_FILE=$(2)/final.def \
	  IMAGE_FILE=$(2)/final_wide.png openroad -exit -no_splash -threads $$(THREADS) scripts/routed_image.tcl \
	  > $(2)/image_routed.log 2>&1 || (tail -5 $(2)/image_routed.log; exit 1)
	magick $(2)/final_wide.png -resize $(4) -colors 32 $$@

endef

image-routed-top: doc/tex_l1_routed.png
$(eval $(call routed_image_rule,doc/tex_l1_routed.png,$(BUILD)/$(TOP),$(BUILD)/$(BANK)/$(BANK).lef,800x))

image-routed-bank: doc/tex_bank_routed.png
$(eval $(call routed_image_rule,doc/tex_bank_routed.png,$(BUILD)/$(BANK),,x800))

# the project's own checks of the routed levels: flat timing and the targets the sign-off does not measure
-include scripts/checks.mk

# the final revision, built from the base with the patches of eco/, and the hand-off views of each revision
-include eco/final.mk
-include scripts/handoff.mk

# Both levels of both revisions from a clean checkout to GDS and their whole sign-off, with the project's
# own checks on the routed result: scan flush, equivalence, targets, port slacks, flat timing and the
# four-state reset check for the base, then the same for the final, the four-state check on its patched
# source, with its grid check (signoff-final).
# Every step runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv.
# The final starts from the base's grid databases, so once the base bank is routed and both grids exist,
# the two revisions run side by side, each with its log in the build folder. Their sign-off runs take
# turns at a lock, so that one whole sign-off runs at a time and each writes runs/signoff.csv alone.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = flock $(BUILD)/signoff.lock signoff run
signoff:
	@status=0; \
	$(MAKE) gds-bank views-bank power-top $(BUILD)/$(BANK)/power.def $(BUILD)/$(TOP)/power.def || status=1; \
	$(MAKE) signoff-base > $(BUILD)/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) signoff-final > $(BUILD)/signoff_final.log 2>&1 || status=1; \
	wait $$base || status=1; \
	cat $(BUILD)/signoff_base.log $(BUILD)/signoff_final.log; \
	exit $$status

# the base's part of make signoff
signoff-base:
	@status=0; \
	$(MAKE) gds-bank views-bank scan-flush-bank equivalence-final-bank image-routed-bank || status=1; \
	$(MAKE) targets-$(BANK) targets-$(BANK)-placed || status=1; \
	$(SIGNOFF_RUN) signoff/$(BANK).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) gds-top scan-flush-top equivalence-final-top image-routed-top || status=1; \
	$(MAKE) targets-$(TOP) port-slacks-$(TOP) flat-timing || status=1; \
	tools/xcheck.sh || status=1; \
	$(SIGNOFF_RUN) signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# the project's test command, which CI runs
check:
	scripts/run_checks

model:
	model/murphi/run_models.sh

clean:
	rm -rf $(BUILD)/$(BANK) $(BUILD)/$(TOP) $(BUILD)/flow_cases $(BUILD)/signoff_early_*

.PHONY: floorplan-bank scan-bank macros-bank power-bank global-place-bank detail-place-bank place-bank
.PHONY: equivalence-bank check-floorplan-bank views-bank flow-check-bank flow-cases
.PHONY: floorplan-top scan-top macros-top power-top global-place-top detail-place-top place-top
.PHONY: equivalence-top check-floorplan-top image-top constraints-bank constraints-top early-bank early-top
.PHONY: early-synth-top ci-flow clock-tree-bank route-bank gds-bank scan-flush-bank equivalence-final-bank
.PHONY: clock-tree-top route-top gds-top scan-flush-top equivalence-final-top image-routed-top image-routed-bank
FORCE:
