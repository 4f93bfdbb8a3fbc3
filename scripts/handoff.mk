# Hand-off views of both levels for chip integration, each revision in a folder of its own. The routed
# databases are only read: the rules name their inputs to the stamps and not to make, so that a hand-off
# never remakes a stage of the flow, and a missing input stops it at its stamp. A file about to be written
# is removed first, with the manifest, so that a folder whose hand-off failed holds no manifest.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_INPUT ?= $(BUILD)
HANDOFF_INPUT_base ?= $(HANDOFF_INPUT)
HANDOFF_INPUT_final ?= $(HANDOFF_INPUT)/final
HANDOFF_EXTRACTION_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

handoff: $(HANDOFF_DIR)/base/MANIFEST.txt
handoff-final: $(HANDOFF_DIR)/final/MANIFEST.txt
.PHONY: handoff handoff-final

# a file must not be older than the database that it comes from; $(1) file, $(2) database
handoff_after = test ! $(2) -nt $(1) || { echo "handoff: $(1) is older than $(2), which it comes from"; exit 1; }

# the bank's GDS must not be newer than the top's that merged it; $(1) bank's file, $(2) top's file
handoff_before = test ! $(1) -nt $(2) || { echo "handoff: $(1) is newer than $(2), which was built with it"; exit 1; }

# an entry of the manifest; $(1) revision, $(2) file, $(3) command, $(4) database or source
define handoff_entry
HANDOFF_FILES_$(1) += $(2)
HANDOFF_COMMAND_$(1)_$(2) := $(3)
HANDOFF_SOURCE_$(1)_$(2) := $(4)

endef

# a file of the build, copied; $(1) revision, $(2) file, $(3) source, $(4) database, $(5) command that wrote
# the source, $(6) check of the source, $(7) further inputs of the check
define handoff_copy
$(HANDOFF_DIR)/$(1)/run/$(2).stamp: FORCE
	@scripts/stamp $$@ $(3) $(4) $(7)

$(HANDOFF_DIR)/$(1)/$(2): $(HANDOFF_DIR)/$(1)/run/$(2).stamp
	@rm -f $$@ $(HANDOFF_DIR)/$(1)/MANIFEST.txt
	$(if $(6),@$(6))
	cp $(3) $$@

$(call handoff_entry,$(1),$(2),$(5) and copied from $(3),$(4))
endef

# $(1) revision, $(2) input folder, $(3) output folder
define handoff_rules
$(call handoff_copy,$(1),$(TOP).gds,$(2)/$(TOP)/$(TOP).gds,$(2)/$(TOP)/final.odb,GDS merge of the routed top with the banks (scripts/gds_merge.py),$(call handoff_after,$(2)/$(TOP)/$(TOP).gds,$(2)/$(TOP)/final.odb))
$(call handoff_copy,$(1),$(BANK).gds,$(2)/$(BANK)/$(BANK).gds,$(2)/$(BANK)/final.odb,GDS merge of the routed bank (scripts/gds_merge.py),$(call handoff_after,$(2)/$(BANK)/$(BANK).gds,$(2)/$(BANK)/final.odb); $(call handoff_before,$(2)/$(BANK)/$(BANK).gds,$(2)/$(TOP)/$(TOP).gds),$(2)/$(TOP)/$(TOP).gds)

# abstract of the top
$(3)/run/$(TOP).lef.stamp: FORCE
	@scripts/stamp $$@ $(2)/$(TOP)/final.odb $(2)/$(BANK)/$(BANK)_slow.lib flow/abstract.tcl flow/$(TOP).tcl $(FLOW_COMMON)

$(3)/$(TOP).lef: $(3)/run/$(TOP).lef.stamp
	@rm -f $$@ $(3)/MANIFEST.txt
	VIEW_STAGE=final VIEW_FILE=$$@ LEVEL=$(TOP) BUILD_DIR=$(2)/$(TOP) $(RUN_ROUTER) flow/abstract.tcl > $(3)/run/$(TOP).lef.log 2>&1 || (tail -20 $(3)/run/$(TOP).lef.log; exit 1)

$(call handoff_entry,$(1),$(TOP).lef,flow/abstract.tcl on the routed top,$(2)/$(TOP)/final.odb)
$(call handoff_copy,$(1),$(BANK).lef,$(2)/$(BANK)/$(BANK).lef,$(2)/$(BANK)/final.odb,flow/abstract.tcl on the routed bank)

# The top's timing views, each in a session with one corner and the banks' view of that corner. The input
# pins take their port wires from the top's SPEF, as the bank's views do from the bank's.
$(foreach corner,$(VIEW_CORNERS),$(call handoff_view,$(1),$(2),$(3),$(corner)))
$(foreach corner,$(VIEW_CORNERS),$(call handoff_copy,$(1),$(BANK)_$(corner).lib,$(2)/$(BANK)/$(BANK)_$(corner).lib,$(2)/$(BANK)/final.odb,flow/timing_view.tcl at the $(corner) corner and scripts/view_port_caps.py))

$(foreach level,$(TOP) $(BANK),$(call handoff_copy,$(1),$(level).v,$(2)/$(level)/final.v,$(2)/$(level)/final.odb,flow/final.tcl (write_verilog without taps and fill),$(call handoff_after,$(2)/$(level)/final.v,$(2)/$(level)/final.odb)))

# SPEF of each level, from the one model of the extraction rules
$(foreach level,$(TOP) $(BANK),$(call handoff_spef,$(1),$(2),$(3),$(level)))

# constraints of each mode, as the checkout holds them
$(foreach level,$(TOP) $(BANK),$(foreach mode,$(MODES),$(call handoff_constraints,$(1),$(3),$(level)_$(mode).sdc)))

$(3)/MANIFEST.txt: $$(addprefix $(3)/,$$(HANDOFF_FILES_$(1)))
	$$(handoff_manifest)
	@cat $$@

endef

# $(1) revision, $(2) input folder, $(3) output folder, $(4) level
define handoff_spef
$(3)/run/$(4).spef.stamp: FORCE
	@scripts/stamp $$@ $(2)/$(4)/final.odb $(HANDOFF_EXTRACTION_RULES) $(if $(filter $(TOP),$(4)),$(2)/$(BANK)/$(BANK)_slow.lib) flow/handoff_spef.tcl flow/$(4).tcl $(FLOW_COMMON)

$(3)/$(4).spef: $(3)/run/$(4).spef.stamp
	@rm -f $$@ $(3)/MANIFEST.txt
	SPEF_FILE=$$@ LEVEL=$(4) BUILD_DIR=$(2)/$(4) $(RUN_ROUTER) flow/handoff_spef.tcl > $(3)/run/$(4).spef.log 2>&1 || (tail -20 $(3)/run/$(4).spef.log; exit 1)

$(call handoff_entry,$(1),$(4).spef,flow/handoff_spef.tcl (the same wires at SS and TT and FF),$(2)/$(4)/final.odb)
endef

# $(1) revision, $(2) input folder, $(3) output folder, $(4) corner
define handoff_view
$(3)/run/$(TOP)_$(4).lib.stamp: FORCE
	@scripts/stamp $$@ $(2)/$(TOP)/final.odb $(2)/$(BANK)/$(BANK)_$(4).lib flow/timing_view.tcl flow/$(TOP).tcl constraints/$(TOP)_func.sdc $(FLOW_COMMON) scripts/view_port_caps.py

$(3)/$(TOP)_$(4).lib: $(3)/run/$(TOP)_$(4).lib.stamp $(3)/$(TOP).spef
	@rm -f $$@ $(3)/MANIFEST.txt
	VIEW_STAGE=final VIEW_FILE=$(3)/run/$(TOP)_$(4).lib CORNER=$(4) LEVEL=$(TOP) BUILD_DIR=$(2)/$(TOP) $(RUN_ROUTER) flow/timing_view.tcl > $(3)/run/$(TOP)_$(4).lib.log 2>&1 || (tail -20 $(3)/run/$(TOP)_$(4).lib.log; exit 1)
	$(PYTHON_EXE) scripts/view_port_caps.py --lib $(3)/run/$(TOP)_$(4).lib --spef $(3)/$(TOP).spef
	cp $(3)/run/$(TOP)_$(4).lib $$@

$(call handoff_entry,$(1),$(TOP)_$(4).lib,flow/timing_view.tcl at the $(4) corner and scripts/view_port_caps.py,$(2)/$(TOP)/final.odb)
endef

# $(1) revision, $(2) output folder, $(3) file
define handoff_constraints
$(2)/run/$(3).stamp: FORCE
	@scripts/stamp $$@ constraints/$(3)

$(2)/$(3): $(2)/run/$(3).stamp
	@rm -f $$@ $(2)/MANIFEST.txt
	cp constraints/$(3) $$@

$(call handoff_entry,$(1),$(3),copy of the constraints,constraints/$(3))
endef

# Each file with the command and the database that it came from, and its checksum. The checkout is named
# by its commit alone; local changes to it are not recorded.
define handoff_manifest
@set -e; \
revision=$(notdir $(@D)); \
commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
{ \
  echo "Hand-off of the $$revision revision, written on $$(date -u '+%F %R UTC') by checkout $$commit"; \
  $(foreach file,$(HANDOFF_FILES_$(notdir $(@D))), \
    source=$(HANDOFF_SOURCE_$(notdir $(@D))_$(file)); \
    written=$$(date -u -r $$source '+%F %T UTC'); \
    sum=$$(sha256sum < $(@D)/$(file)); \
    printf '\n%s\n  command  %s\n  from     %s of %s\n  sha256   %s\n' $(file) '$(HANDOFF_COMMAND_$(notdir $(@D))_$(file))' $$source "$$written" "$${sum%% *}";) \
} > $@
endef

$(foreach revision,base final,$(eval $(call handoff_rules,$(revision),$(HANDOFF_INPUT_$(revision)),$(HANDOFF_DIR)/$(revision))))
