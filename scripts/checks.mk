# Flat timing of the whole hierarchy, one timer run for each mode and corner, and the targets that the
# sign-off does not measure. The inputs default to each level's build folder.
FLAT_DIR ?= $(BUILD)/flat
FLAT_CORNERS := slow fast
FLAT_TOP_DIR ?= $(BUILD)/$(TOP)
FLAT_BANK_DIR ?= $(BUILD)/$(BANK)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/final.spef
FLAT_BANK_NETLIST ?= $(FLAT_BANK_DIR)/final.v
FLAT_BANK_SPEF ?= $(FLAT_BANK_DIR)/final.spef
FLAT_SDC_DIR ?= constraints
FLAT_TIMER ?= $(RUN_ROUTER)

# $(1) name of the run, $(2) top module, $(3) and $(4) its netlist and SPEF, $(5) and $(6) the bank's,
# $(7) extracted or estimate, $(8) propagated or ideal clocks
define run_flat_timing
	rm -rf $(FLAT_DIR)/$(1)
	mkdir -p $(FLAT_DIR)/$(1)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(MODES); do \
	    log=$(FLAT_DIR)/$(1)/$${mode}_$$corner.log; \
	    LEVEL=$(2) MODE=$$mode CORNER=$$corner NETLIST=$(3) SPEF=$(4) BLOCK_NETLIST=$(5) BLOCK_SPEF=$(6) \
	      PARASITICS=$(7) CLOCKS=$(8) SDC_FILE=$(FLAT_SDC_DIR)/$(2)_$$mode.sdc REPORT_DIR=$(FLAT_DIR)/$(1) \
	      $(FLAT_TIMER) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(flat_timing (note|parasitics|setup|hold|result)|Error)' $$log || tail -3 $$log; \
	  done; \
	done; \
	grep -h '^flat_timing result' $(FLAT_DIR)/$(1)/*.txt > $(FLAT_DIR)/$(1)/results.txt; \
	exit $$status
endef

# the routed top with the four banks
flat-timing: $(FLAT_TOP_DIR)/final.odb $(FLAT_BANK_DIR)/final.odb
	$(call run_flat_timing,$(TOP),$(TOP),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),extracted,propagated)

# the routed bank alone, against its own sign-off figures
flat-timing-bank: $(FLAT_BANK_DIR)/final.odb
	$(call run_flat_timing,$(BANK),$(BANK),$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),,,extracted,propagated)

# The placed top with the routed banks, its wires estimated from the placement of FLAT_PLACED_STAGE, and
# its clocks ideal until that stage has a clock tree.
FLAT_PLACED_STAGE ?= detail_place
FLAT_PLACED_CLOCKS ?= $(if $(filter floorplan scan macros power global_place scan_chains detail_place,$(FLAT_PLACED_STAGE)),ideal,propagated)
$(FLAT_DIR)/$(TOP)_$(FLAT_PLACED_STAGE).spef: $(FLAT_TOP_DIR)/$(FLAT_PLACED_STAGE).odb scripts/estimate_parasitics.tcl
	mkdir -p $(FLAT_DIR)
	PLACED_DB=$< SPEF_FILE=$@ $(RUN_ROUTER) scripts/estimate_parasitics.tcl > $(FLAT_DIR)/$(TOP)_$(FLAT_PLACED_STAGE)_spef.log 2>&1 || \
	  (tail -5 $(FLAT_DIR)/$(TOP)_$(FLAT_PLACED_STAGE)_spef.log; exit 1)

flat-timing-placed: $(FLAT_DIR)/$(TOP)_$(FLAT_PLACED_STAGE).spef $(FLAT_BANK_DIR)/final.odb
	$(call run_flat_timing,$(TOP)_$(FLAT_PLACED_STAGE),$(TOP),$(FLAT_TOP_DIR)/$(FLAT_PLACED_STAGE).v,$(FLAT_DIR)/$(TOP)_$(FLAT_PLACED_STAGE).spef,$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),estimate,$(FLAT_PLACED_CLOCKS))

# Targets of a level's database, the final one unless TARGETS_STAGE_LEVEL names another. $(1) target,
# $(2) level, $(3) its folder, $(4) stage, $(5) settings put before the command
TARGETS_DIR ?= $(BUILD)
TARGETS_STAGE_$(BANK) ?= final
TARGETS_STAGE_$(TOP) ?= final
define targets_rule
$(1): $(3)/$(4).odb
	$(5)LEVEL=$(2) BUILD_DIR=$(3) STAGE=$(4) $(RUN_ROUTER) scripts/check_targets.tcl \
	  > $(3)/$(4)_targets.log 2>&1; status=$$$$?; \
	  grep -E '^(check_targets|Error)' $(3)/$(4)_targets.log || \
	  tail -3 $(3)/$(4)_targets.log; \
	  exit $$$$status

endef
$(foreach level,$(BANK) $(TOP),$(eval $(call targets_rule,targets-$(level),$(level),$(TARGETS_DIR)/$(level),$(TARGETS_STAGE_$(level)))))

# the bank's utilization, on its detail-placed database as the specification measures it
$(eval $(call targets_rule,targets-$(BANK)-placed,$(BANK),$(TARGETS_DIR)/$(BANK),detail_place))

# each check on its bad inputs, every one of which must make it fail
CHECK_CASES = ROUTER="$(RUN_ROUTER)" FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_BANK_DIR=$(FLAT_BANK_DIR) TARGETS_DIR=$(TARGETS_DIR) \
  TARGETS_STAGE_$(BANK)=$(TARGETS_STAGE_$(BANK)) TARGETS_STAGE_$(TOP)=$(TARGETS_STAGE_$(TOP)) CHECK_CASES_DIR=$(FLAT_DIR)/cases \
  scripts/run_check_cases
flat-timing-cases:
	$(CHECK_CASES) flat
targets-cases:
	$(CHECK_CASES) targets

.PHONY: flat-timing flat-timing-bank flat-timing-placed flat-timing-cases targets-cases $(foreach level,$(BANK) $(TOP),targets-$(level)) targets-$(BANK)-placed

# where a routed level's hold buffers sit, by the worst hold path through each, with their removal margins
define hold_buffers_rule
hold-buffers-$(1): $(BUILD)/$(1)/final.odb
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=final REPORT_FILE=$(BUILD)/$(1)/hold_buffers.txt $(RUN_ROUTER) scripts/hold_buffer_report.tcl \
	  > $(BUILD)/$(1)/hold_buffers.log 2>&1 || (tail -5 $(BUILD)/$(1)/hold_buffers.log; exit 1)
	@cat $(BUILD)/$(1)/hold_buffers.txt

endef
$(foreach level,$(BANK) $(TOP),$(eval $(call hold_buffers_rule,$(level))))

# worst setup at SS and hold at FF on each interface of a level's routed database, with its ports' budgets
PORT_SLACKS_DIR ?= $(TARGETS_DIR)
PORT_SLACKS_STAGE ?= final
PORT_SLACKS_SDC_DIR ?= constraints
# $(1) target, $(2) level, $(3) its folder
define port_slacks_rule
$(1): $(3)/$(PORT_SLACKS_STAGE).odb
	LEVEL=$(2) BUILD_DIR=$(3) STAGE=$(PORT_SLACKS_STAGE) SDC_FILE=$(PORT_SLACKS_SDC_DIR)/$(2)_func.sdc \
	  $(RUN_ROUTER) scripts/port_slacks.tcl > $(3)/$(PORT_SLACKS_STAGE)_port_slacks.log 2>&1; status=$$$$?; \
	  grep -E '^(port_slacks|Error)' $(3)/$(PORT_SLACKS_STAGE)_port_slacks.log || \
	  tail -3 $(3)/$(PORT_SLACKS_STAGE)_port_slacks.log; \
	  exit $$$$status

endef
$(foreach level,$(BANK) $(TOP),$(eval $(call port_slacks_rule,port-slacks-$(level),$(level),$(PORT_SLACKS_DIR)/$(level))))

port-slacks-cases:
	$(CHECK_CASES) ports

.PHONY: port-slacks-cases $(foreach level,$(BANK) $(TOP),port-slacks-$(level))
