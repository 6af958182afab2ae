# ===========================================================================
# gating.mk : clock gating checks at the rate muxes
# ===========================================================================

BUILD ?= build

.PHONY: check-gating check-gating-bad

# The routed top with its extracted wires, and the partition's views
gating_inputs := $(BUILD)/daq_top/final.odb $(BUILD)/daq_top/final_timing.rpt \
    $(BUILD)/link_pair/link_pair.lef $(BUILD)/link_pair/link_pair_slow.lib $(BUILD)/link_pair/link_pair_fast.lib

gating_sdc := constraints/daq_top/gating.sdc

# gating_session CORNER,SDC,REPORT
# Sets failed when the session fails or stops. The worst paths go beside
# the report.
gating_session = rm -f $(3); \
	env BUILD_ROOT=$(BUILD) CORNER=$(1) GATING_SDC=$(2) CHECK_REPORT=$(3) PATH_REPORT=$(basename $(3))_paths.rpt \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_daq_top)" \
	    CELL_LIB=$(CELL_LIB_$(1)) MACRO_LIBS="$(SRAM_LIB_$(1)) $(BUILD)/link_pair/link_pair_$(1).lib" \
	    $(PNR) $(PNR_LOG) $(basename $(3)).log checks/gating_check.tcl > /dev/null \
	    || failed=1; \
	if [ -s $(3) ]; then cat $(3); else tail -20 $(basename $(3)).log; failed=1; fi

# One session for each corner
check-gating: $(gating_inputs)
	@failed=0; \
	$(call gating_session,slow,$(gating_sdc),$(BUILD)/daq_top/gating_slow.rpt); \
	$(call gating_session,fast,$(gating_sdc),$(BUILD)/daq_top/gating_fast.rpt); \
	exit $$failed

# Enables clocked 3.5 ns late, as from the end of a tree, must fail the
# setup check at the clk_160 gate at both corners. The case analysis of
# mode full must leave no gating check to count.
gating_bad_dir := $(BUILD)/daq_top/gating_bad

check-gating-bad: $(gating_inputs)
	@mkdir -p $(gating_bad_dir)
	@failed=0; \
	{ $(call gating_session,slow,tests/cases/late_enables.sdc,$(gating_bad_dir)/late_slow.rpt); \
	  $(call gating_session,fast,tests/cases/late_enables.sdc,$(gating_bad_dir)/late_fast.rpt); } > /dev/null; \
	cat $(gating_bad_dir)/late_slow.rpt $(gating_bad_dir)/late_fast.rpt > $(gating_bad_dir)/late.rpt 2>/dev/null; \
	checks/expect_failures.sh $$failed $(gating_bad_dir)/late.rpt \
	    "u_word_mux.gate_a/B setup slow" "u_word_mux.gate_a/B setup fast" || exit 1; \
	failed=0; \
	{ $(call gating_session,slow,constraints/daq_top/full.sdc,$(gating_bad_dir)/case_slow.rpt); } > /dev/null; \
	checks/expect_failures.sh $$failed $(gating_bad_dir)/case_slow.rpt "inferred gating checks slow"
