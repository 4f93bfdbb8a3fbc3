# Tool commands. The Makefile and the flow name only the variables below.

THREADS ?= 4

# synthesis: TOP OUT_DIR SDC SOURCES...
RUN_SYNTHESIS = gatesyn tools/synth.tcl

# place and route, OpenROAD Tcl: the stage script follows, and the flow sources the hooks of tools/hooks
# at the points that their names give
RUN_ROUTER = ROUTER_HOOKS=tools/hooks laypnr -exit -no_splash -threads $(THREADS)

# gate-level simulation of the scan flush, in four states without cell delays; the sources follow, and
# the testbench's top is scan_flush_tb
SIMULATE = poppy sim --top scan_flush_tb -nospecify --timescale 1ns/1ps --threads $(THREADS)
export SIMULATE

# equivalence of a netlist with the RTL
# $(call run_equivalence,TOP,NETLIST,STAGES_DIR,WORK_DIR,SOURCES)
# The checker refuses inputs reached through a link or lying in its working folder, so it runs in the
# resolved work folder with its inputs one folder below.
# The scan outputs carry the chains in the netlist and a constant in the RTL, so both sides lose them; the
# netlist copy keeps them as wires.
EQUIVALENCE_LIBS = $(shell tclsh scripts/lib_list.tcl)
EQUIVALENCE_REMOVED_PORTS = scan_out
# Every clock of the level is named. With two clocks the checker's control rule, a best-effort guard on
# the form of the control logic, is turned off: with it the top's proof ended undecided after 12 minutes.
EQUIVALENCE_CLOCKS = clk
define run_equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	gatesyn ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(foreach port,$(EQUIVALENCE_REMOVED_PORTS),--remove-port $(port)) -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(5) > $(4)/ref.log 2>&1
	sed $(foreach port,$(EQUIVALENCE_REMOVED_PORTS),-e 's/^ *$(port),$$//' -e 's/^ *output \(\[[0-9:]*\] \)\{0,1\}$(port);/wire \1$(port);/') $(2) > $(4)/in/netlist.v
	cp -r $(3) $(4)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_CLOCKS)))]" \
	  $(if $(word 2,$(EQUIVALENCE_CLOCKS)),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  > $(4)/job.yaml
	cd $$(realpath $(4)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,
