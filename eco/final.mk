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
