# Final revision: the base's RTL, testbench and test cases, copied under $(BUILD)/final/src with the
# ECO's patches applied. The base's own files stay as they are.
FINAL_SRC := $(BUILD)/final/src
FINAL_PATCHES := eco/final_rtl.patch $(wildcard eco/final_tb.patch)

$(BUILD)/final/src.stamp: FORCE
	@scripts/stamp $@ eco/final.mk $(FINAL_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tests/cases/*))

# the copy is patched aside and moved into place only when every hunk applies exactly
$(BUILD)/final/src.ok: $(BUILD)/final/src.stamp
	rm -rf $(FINAL_SRC) $(FINAL_SRC).new
	mkdir -p $(FINAL_SRC).new/tests
	cp -r rtl tb $(FINAL_SRC).new/
	cp -r tests/cases $(FINAL_SRC).new/tests/
	$(foreach patch,$(FINAL_PATCHES),patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(FINAL_SRC).new -i $(CURDIR)/$(patch) || { echo "$(patch) does not apply"; exit 1; };)
	mv $(FINAL_SRC).new $(FINAL_SRC)
	touch $@

final-src: $(BUILD)/final/src.ok

# synthesis of the final bank from the patched copy
RTL_FINAL_$(BANK) = $(addprefix $(FINAL_SRC)/,$(RTL_$(BANK)))

$(BUILD)/final/$(BANK)/synth.stamp: $(BUILD)/final/src.ok FORCE
	@scripts/stamp $@ tools/synth.tcl flow/platform.tcl constraints/$(BANK)_func.sdc $(RTL_FINAL_$(BANK))

$(BUILD)/final/$(BANK)/synth.v: $(BUILD)/final/$(BANK)/synth.stamp
	$(RUN_SYNTHESIS) $(BANK) $(BUILD)/final/$(BANK) constraints/$(BANK)_func.sdc $(RTL_FINAL_$(BANK)) > $(BUILD)/final/$(BANK)/synth.log 2>&1 || (tail -20 $(BUILD)/final/$(BANK)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/final/$(BANK)/synth_results.rpt

synth-bank-final: $(BUILD)/final/$(BANK)/synth.v

# The function checks of both levels on the patched copy, the top first, as in the test command. The
# configurations name the copy as build/final/src, so they need the build folder's usual name.
final-function: $(BUILD)/final/src.ok
	@test "$(abspath $(BUILD))" = "$(abspath build)" || (echo "final-function: the final's designs read build/final/src, so BUILD must be build"; exit 1)
	@status=0; \
	signoff run signoff/$(TOP)_final.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/final/function_$(TOP) -j $(THREADS) || status=1; \
	signoff run signoff/$(BANK)_final.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/final/function_$(BANK) -j $(THREADS) || status=1; \
	exit $$status

.PHONY: final-src synth-bank-final final-function

# the final's bench at both levels on the patched copy, which the test command runs beside the base's checks
final-bench: $(BUILD)/final/src.ok
	@test "$(abspath $(BUILD))" = "$(abspath build)" || (echo "final-bench: the final's designs read build/final/src, so BUILD must be build"; exit 1)
	@status=0; \
	signoff run signoff/$(TOP)_final.toml --only lock,design,bench --out $(BUILD)/final/bench_$(TOP) -j $(THREADS) || status=1; \
	signoff run signoff/$(BANK)_final.toml --only lock,design,bench --out $(BUILD)/final/bench_$(BANK) -j $(THREADS) || status=1; \
	exit $$status

.PHONY: final-bench

# The base's grid database as DEF, without the cells and nets of its netlist: outline, rows, tracks,
# pins, blockages, macros, taps and supply wiring. It is the start of the final revision's layout, and the
# start that the final's sign-off compares the frozen floorplan with.
define power_def_rule
$(BUILD)/$(1)/power_def.stamp: $(BUILD)/$(1)/power.odb FORCE
	@scripts/stamp $$@ $$< flow/power_def.tcl

$(BUILD)/$(1)/power.def: $(BUILD)/$(1)/power_def.stamp
	BUILD_DIR=$(BUILD)/$(1) $(RUN_ROUTER) flow/power_def.tcl > $(BUILD)/$(1)/power_def.log 2>&1 || (tail -20 $(BUILD)/$(1)/power_def.log; exit 1)

endef
$(foreach level,$(BANK) $(TOP),$(eval $(call power_def_rule,$(level))))

# Layout of the final revision on the base's floorplan. The floorplan stage reads the final netlist and
# takes everything else from the base's grid DEF, the scan swap follows, and the power stage joins the scan
# flops to the base's grid. From global placement on the base's stage scripts and settings run in
# $(BUILD)/final/LEVEL, and the top reads the final bank's views from $(BUILD)/final/$(BANK).
FINAL := $(BUILD)/final
FINAL_STAGES := floorplan scan power $(filter-out floorplan scan macros power,$(STAGES))
FINAL_SCRIPT_floorplan := flow/final_floorplan.tcl
FINAL_SCRIPT_power := flow/final_power.tcl
FINAL_PREVIOUS_power := scan
final_stage_script = $(or $(FINAL_SCRIPT_$(2)),$(call stage_script,$(1),$(2)))
final_previous = $(or $(FINAL_PREVIOUS_$(1)),$(PREVIOUS_$(1)))

FINAL_BANK_VIEWS := $(FINAL)/$(BANK)/$(BANK).lef $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(BANK)/$(BANK)_$(corner).lib)
FINAL_BLOCK_VIEWS_$(TOP) := $(FINAL_BANK_VIEWS)
FINAL_BLOCK_GDS_$(TOP) := $(FINAL)/$(BANK)/$(BANK).gds
FINAL_STAGE_INPUTS_$(TOP)_clock_tree := $(FINAL)/$(TOP)/bank_insertion.txt flow/tex_l1_bank_clock.tcl flow/clock_levels.tcl
FINAL_STAGE_INPUTS_$(BANK)_clock_tree := flow/clock_levels.tcl
FINAL_STAGE_INPUTS_$(TOP)_global_route := $(FINAL)/$(TOP)/bank_insertion.txt flow/tex_l1_bank_clock.tcl
FINAL_STAGE_INPUTS_$(TOP)_eco := $(FINAL)/$(TOP)/bank_insertion.txt flow/tex_l1_bank_clock.tcl flow/clock_levels.tcl
FINAL_STAGE_INPUTS_$(BANK)_eco := flow/clock_levels.tcl
FINAL_STAGE_INPUTS_$(TOP)_final := $(FINAL)/$(TOP)/bank_insertion.txt flow/tex_l1_bank_clock.tcl flow/final.tcl

# $(1) level
define final_level_rules
$(FINAL)/$(1)/floorplan.stamp: $(FINAL)/$(1)/synth.v $(BUILD)/$(1)/power.def $(FINAL_BLOCK_VIEWS_$(1)) FORCE
	@scripts/stamp $$@ $$< $(BUILD)/$(1)/power.def flow/final_floorplan.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON) $(FINAL_BLOCK_VIEWS_$(1))

$(foreach stage,$(filter-out floorplan,$(FINAL_STAGES)),$(call final_stage_stamp,$(1),$(stage)))
$(foreach stage,$(FINAL_STAGES),$(call final_stage_rule,$(1),$(stage)))
$(foreach stage,global_place detail_place,$(call final_report_rule,$(1),$(stage)))

$(FINAL)/$(1)/$(1).gds: $(FINAL)/$(1)/final.odb scripts/gds_merge.py $(FINAL_BLOCK_GDS_$(1))
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL)/$(1)/final.def --lyt $$$$(tclsh scripts/platform_files.tcl lyt) \
	  --lef $$$$(tclsh scripts/platform_files.tcl lef) $(filter %.lef,$(FINAL_BLOCK_VIEWS_$(1))) \
	  --gds $$$$(tclsh scripts/platform_files.tcl gds) $(FINAL_BLOCK_GDS_$(1)) --empty 'fake*' --out $$@ > $(FINAL)/$(1)/gds.log 2>&1 || (tail -5 $(FINAL)/$(1)/gds.log; exit 1)
	@tail -1 $(FINAL)/$(1)/gds.log

endef

# $(1) level, $(2) stage
define final_stage_stamp
$(FINAL)/$(1)/$(2).stamp: $(FINAL)/$(1)/$(call final_previous,$(2)).odb $(FINAL_STAGE_INPUTS_$(1)_$(2)) FORCE
	@scripts/stamp $$@ $$< $(call final_stage_script,$(1),$(2)) flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON) $(FINAL_BLOCK_VIEWS_$(1)) $(FINAL_STAGE_INPUTS_$(1)_$(2))

endef

define final_stage_rule
$(FINAL)/$(1)/$(2).odb: $(FINAL)/$(1)/$(2).stamp
	$(if $(filter floorplan,$(2)),BASE_DEF=$(BUILD)/$(1)/power.def )REVISION=final LEVEL=$(1) BUILD_DIR=$(FINAL)/$(1) $(RUN_ROUTER) $(call final_stage_script,$(1),$(2)) > $(FINAL)/$(1)/$(2).log 2>&1 || (tail -20 $(FINAL)/$(1)/$(2).log; exit 1)

endef

define final_report_rule
$(FINAL)/$(1)/$(2)_report.stamp: $(FINAL)/$(1)/$(2).odb FORCE
	@scripts/stamp $$@ $$< flow/report_timing.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(FLOW_COMMON) $(FINAL_BLOCK_VIEWS_$(1))

$(FINAL)/$(1)/$(2)_timing.rpt: $(FINAL)/$(1)/$(2)_report.stamp
	LEVEL=$(1) BUILD_DIR=$(FINAL)/$(1) STAGE=$(2) $(RUN_ROUTER) flow/report_timing.tcl > $(FINAL)/$(1)/$(2)_report.log 2>&1 || (tail -20 $(FINAL)/$(1)/$(2)_report.log; exit 1)
	@grep -E '^(wns|tns|cells|utilization|channel)' $(FINAL)/$(1)/$(2)_summary.txt

endef

# the final bank's abstract and timing views, from its routed database, as the base's are written
$(FINAL)/$(BANK)/abstract.stamp: $(FINAL)/$(BANK)/final.odb FORCE
	@scripts/stamp $@ $< flow/abstract.tcl flow/$(BANK).tcl $(FLOW_COMMON)

$(FINAL)/$(BANK)/$(BANK).lef: $(FINAL)/$(BANK)/abstract.stamp
	VIEW_STAGE=final LEVEL=$(BANK) BUILD_DIR=$(FINAL)/$(BANK) $(RUN_ROUTER) flow/abstract.tcl > $(FINAL)/$(BANK)/abstract.log 2>&1 || (tail -20 $(FINAL)/$(BANK)/abstract.log; exit 1)

define final_timing_view_rule
$(FINAL)/$(BANK)/$(BANK)_$(1).stamp: $(FINAL)/$(BANK)/final.odb FORCE
	@scripts/stamp $$@ $$< flow/timing_view.tcl flow/$(BANK).tcl constraints/$(BANK)_func.sdc $(FLOW_COMMON) scripts/view_port_caps.py

$(FINAL)/$(BANK)/$(BANK)_$(1).lib: $(FINAL)/$(BANK)/$(BANK)_$(1).stamp
	VIEW_STAGE=final CORNER=$(1) LEVEL=$(BANK) BUILD_DIR=$(FINAL)/$(BANK) $(RUN_ROUTER) flow/timing_view.tcl > $(FINAL)/$(BANK)/timing_view_$(1).log 2>&1 || (tail -20 $(FINAL)/$(BANK)/timing_view_$(1).log; exit 1)
	$(PYTHON_EXE) scripts/view_port_caps.py --lib $$@ --spef $(FINAL)/$(BANK)/final.spef

endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call final_timing_view_rule,$(corner))))

# The final top is the patched copy's RTL (the base's, with the fill queue's load enable), synthesized
# against the final bank's slow view.
RTL_FINAL_$(TOP) = $(addprefix $(FINAL_SRC)/,$(RTL_$(TOP)))

$(FINAL)/$(TOP)/synth.stamp: $(FINAL)/src.ok $(FINAL)/$(BANK)/$(BANK)_slow.lib FORCE
	@scripts/stamp $@ tools/synth.tcl flow/platform.tcl constraints/$(TOP)_func.sdc $(RTL_FINAL_$(TOP)) $(FINAL)/$(BANK)/$(BANK)_slow.lib

$(FINAL)/$(TOP)/synth.v: $(FINAL)/$(TOP)/synth.stamp
	BANK_LIB=$(FINAL)/$(BANK)/$(BANK)_slow.lib $(RUN_SYNTHESIS) $(TOP) $(FINAL)/$(TOP) constraints/$(TOP)_func.sdc $(RTL_FINAL_$(TOP)) > $(FINAL)/$(TOP)/synth.log 2>&1 || (tail -20 $(FINAL)/$(TOP)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(FINAL)/$(TOP)/synth_results.rpt

# the final bank's insertion delay, for the final top's clock tree
$(FINAL)/$(TOP)/bank_insertion.stamp: $(FINAL)/$(BANK)/final.odb FORCE
	@scripts/stamp $@ $< $(FINAL)/$(BANK)/final.spef flow/tex_l1_bank_insertion.tcl flow/$(BANK).tcl constraints/$(BANK)_func.sdc $(FLOW_COMMON)

$(FINAL)/$(TOP)/bank_insertion.txt: $(FINAL)/$(TOP)/bank_insertion.stamp
	BANK_INSERTION_FILE=$@ LEVEL=$(BANK) BUILD_DIR=$(FINAL)/$(BANK) $(RUN_ROUTER) flow/tex_l1_bank_insertion.tcl > $(FINAL)/$(TOP)/bank_insertion.log 2>&1 || (tail -20 $(FINAL)/$(TOP)/bank_insertion.log; exit 1)
	@grep '^bank insertion' $(FINAL)/$(TOP)/bank_insertion.log

$(eval $(call final_level_rules,$(BANK)))
$(eval $(call final_level_rules,$(TOP)))

place-bank-final: $(foreach stage,global_place detail_place,$(FINAL)/$(BANK)/$(stage)_timing.rpt)
route-bank-final: $(FINAL)/$(BANK)/final.odb
views-bank-final: $(FINAL_BANK_VIEWS)
gds-bank-final: $(FINAL)/$(BANK)/$(BANK).gds
synth-top-final: $(FINAL)/$(TOP)/synth.v
place-top-final: $(foreach stage,global_place detail_place,$(FINAL)/$(TOP)/$(stage)_timing.rpt)
route-top-final: $(FINAL)/$(TOP)/final.odb
gds-top-final: $(FINAL)/$(TOP)/$(TOP).gds

# The supply wiring of the final's routed levels against the base's grid database, on the layers that
# also carry signals, where the sign-off's comparison with the start is not made. Each database's supply
# shapes are listed, and the final's must equal the base's.
GRID_CHECK_BASE ?= $(BUILD)
GRID_CHECK_FINAL ?= $(FINAL)
define grid_check_rule
grid-check-$(2)-final: $(GRID_CHECK_BASE)/$(1)/power.odb $(GRID_CHECK_FINAL)/$(1)/final.odb
	LEVEL=$(1) GRID_DB=$(GRID_CHECK_BASE)/$(1)/power.odb GRID_LIST=$(GRID_CHECK_FINAL)/$(1)/grid_base.txt \
	  $(RUN_ROUTER) scripts/grid_check.tcl > $(GRID_CHECK_FINAL)/$(1)/grid_base.log 2>&1 || (tail -5 $(GRID_CHECK_FINAL)/$(1)/grid_base.log; exit 1)
	LEVEL=$(1) GRID_DB=$(GRID_CHECK_FINAL)/$(1)/final.odb GRID_LIST=$(GRID_CHECK_FINAL)/$(1)/grid_final.txt \
	  GRID_REFERENCE=$(GRID_CHECK_FINAL)/$(1)/grid_base.txt $(RUN_ROUTER) scripts/grid_check.tcl > $(GRID_CHECK_FINAL)/$(1)/grid_check.log 2>&1; \
	  status=$$$$?; grep -E '^(grid_check|Error)' $(GRID_CHECK_FINAL)/$(1)/grid_check.log || tail -3 $(GRID_CHECK_FINAL)/$(1)/grid_check.log; exit $$$$status

endef
$(eval $(call grid_check_rule,$(BANK),bank))
$(eval $(call grid_check_rule,$(TOP),top))
grid-check-final: grid-check-bank-final grid-check-top-final

# the grid check on its bad inputs
grid-check-cases:
	GRID_CHECK_FINAL=$(GRID_CHECK_FINAL) $(CHECK_CASES) grid

.PHONY: place-bank-final route-bank-final views-bank-final gds-bank-final synth-top-final place-top-final route-top-final
.PHONY: gds-top-final grid-check-bank-final grid-check-top-final grid-check-final grid-check-cases

# The project's own checks of the final's routed levels, by the base's rules on the final's folders
$(eval $(call scan_flush_rule,$(BANK),$(FINAL)/$(BANK)))
$(eval $(call top_scan_flush_rules,$(FINAL)/$(TOP),$(FINAL)/$(BANK)))
scan-flush-bank-final: $(FINAL)/$(BANK)/scan_flush.ok $(FINAL)/$(BANK)/scan_flush_cut.ok
scan-flush-top-final: $(FINAL)/$(TOP)/scan_flush.ok $(FINAL)/$(TOP)/scan_flush_cut.ok

# each routed netlist against the patched copy, the top's with scan_out moved in its port list and the
# final bank's slow view, as the base's are checked
$(eval $(call top_equivalence_netlist_rule,$(FINAL)/$(TOP)))
$(eval $(call equivalence_rule,$(BANK),final,$(FINAL)/$(BANK),$(FINAL)/$(BANK)/final.v,$(RTL_FINAL_$(BANK))))
$(eval $(call equivalence_rule,$(TOP),final,$(FINAL)/$(TOP),$(FINAL)/$(TOP)/final_equivalence.v,$(RTL_FINAL_$(TOP))))
$(FINAL)/$(TOP)/final_equivalence.ok: EQUIVALENCE_LIBS += $(realpath $(FINAL)/$(BANK)/$(BANK)_slow.lib)
$(FINAL)/$(TOP)/final_equivalence.ok: EQUIVALENCE_CLOCKS = clk ring_clk
equivalence-final-bank-final: $(FINAL)/$(BANK)/final_equivalence.ok
equivalence-final-top-final: $(FINAL)/$(TOP)/final_equivalence.ok

# The base's targets on the final's databases. On the placed bank they also report its cell growth over
# the base's placed bank, which TARGETS_BASE_BANK names.
TARGETS_FINAL_DIR ?= $(FINAL)
TARGETS_BASE_BANK ?= $(TARGETS_DIR)/$(BANK)/detail_place.odb
$(eval $(call targets_rule,targets-$(BANK)-final,$(BANK),$(TARGETS_FINAL_DIR)/$(BANK),final))
$(eval $(call targets_rule,targets-$(BANK)-final-placed,$(BANK),$(TARGETS_FINAL_DIR)/$(BANK),detail_place,TARGETS_BASE_DB=$(TARGETS_BASE_BANK) ))
$(eval $(call targets_rule,targets-$(TOP)-final,$(TOP),$(TARGETS_FINAL_DIR)/$(TOP),final))
$(eval $(call port_slacks_rule,port-slacks-$(TOP)-final,$(TOP),$(FINAL)/$(TOP)))

targets-cases-final:
	TARGETS_FINAL_DIR=$(TARGETS_FINAL_DIR) TARGETS_BASE_BANK=$(TARGETS_BASE_BANK) $(CHECK_CASES) final_targets

# flat timing of the final top with the final bank, beside the base's results
flat-timing-final: FLAT_DIR = $(FINAL)/flat
flat-timing-final: $(FINAL)/$(TOP)/final.odb $(FINAL)/$(BANK)/final.odb
	$(call run_flat_timing,$(TOP),$(TOP),$(FINAL)/$(TOP)/final.v,$(FINAL)/$(TOP)/final.spef,$(FINAL)/$(BANK)/final.v,$(FINAL)/$(BANK)/final.spef,extracted,propagated)

image-routed-bank-final: doc/$(BANK)_final_routed.png
$(eval $(call routed_image_rule,doc/$(BANK)_final_routed.png,$(FINAL)/$(BANK),,x800))
image-routed-top-final: doc/$(TOP)_final_routed.png
$(eval $(call routed_image_rule,doc/$(TOP)_final_routed.png,$(FINAL)/$(TOP),$(FINAL)/$(BANK)/$(BANK).lef,800x))

# The final's part of make signoff, in the order of the base's, the four-state reset check on the final's
# source. Each group runs with -k, so that one failed step does not keep the others of its group from
# running.
signoff-final:
	@status=0; \
	$(MAKE) -k gds-bank-final views-bank-final scan-flush-bank-final equivalence-final-bank-final image-routed-bank-final || status=1; \
	$(MAKE) -k targets-$(BANK)-final targets-$(BANK)-final-placed || status=1; \
	$(SIGNOFF_RUN) signoff/$(BANK)_final.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k gds-top-final scan-flush-top-final equivalence-final-top-final image-routed-top-final || status=1; \
	$(MAKE) -k targets-$(TOP)-final port-slacks-$(TOP)-final flat-timing-final grid-check-final || status=1; \
	tools/xcheck.sh --final || status=1; \
	$(SIGNOFF_RUN) signoff/$(TOP)_final.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

.PHONY: scan-flush-bank-final scan-flush-top-final equivalence-final-bank-final equivalence-final-top-final
.PHONY: targets-$(BANK)-final targets-$(BANK)-final-placed targets-$(TOP)-final port-slacks-$(TOP)-final
.PHONY: targets-cases-final flat-timing-final image-routed-bank-final image-routed-top-final signoff-final
