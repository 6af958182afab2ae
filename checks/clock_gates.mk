# ===========================================================================
# clock_gates.mk : clock gate checks of both routed levels
# ===========================================================================

BUILD ?= build

.PHONY: check-clock-gates check-clock-gates-bad

# Routed layouts and views are read from CLOCK_GATE_LAYOUT, which can be
# another build's folder. Reports and wires go under BUILD.
CLOCK_GATE_LAYOUT ?= $(BUILD)
CLOCK_GATE_MODES  := full half shift
CLOCK_GATE_LEVELS ?= $(LEVELS)

clock_gate_inputs := $(foreach level,$(CLOCK_GATE_LEVELS),$(CLOCK_GATE_LAYOUT)/$(level)/final.odb $(CLOCK_GATE_LAYOUT)/$(level)/synth.v) \
    $(subst $(BUILD)/,$(CLOCK_GATE_LAYOUT)/,$(PARTITION_VIEWS))

# clock_gate_session LEVEL,CORNER,SDC,REPORT,SETTINGS
# Sets failed when the session fails or stops. The worst paths go beside
# the report.
clock_gate_session = rm -f $(4); \
	env DESIGN=$(1) LAYOUT_DIR=$(CLOCK_GATE_LAYOUT) CORNER=$(2) MODE_SDC=$(3) \
	    CHECK_REPORT=$(4) $(5) PATH_REPORT=$(basename $(4))_paths.rpt WIRES=$(dir $(4))wires_$(2).spef \
	    NETLIST=$(CLOCK_GATE_LAYOUT)/$(1)/synth.v RCX_RULES_$(2)=$(BUILD)/rcx/rcx_$(2).rules \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB_$(2)=$(CELL_LIB_$(2)) \
	    MACRO_LEFS="$(subst $(BUILD)/,$(CLOCK_GATE_LAYOUT)/,$(MACRO_LEFS_$(1)))" \
	    MACRO_LIBS_$(2)="$(subst $(BUILD)/,$(CLOCK_GATE_LAYOUT)/,$(MACRO_LIBS_$(1)_$(2)))" \
	    $(PNR) $(PNR_LOG) $(basename $(4)).log checks/clock_gates.tcl > /dev/null \
	    || failed=1; \
	if [ -s $(4) ]; then cat $(4); else tail -20 $(basename $(4)).log; failed=1; fi

# One session for each mode at each corner
check-clock-gates: $(clock_gate_inputs) $(RCX_FILES)
	@mkdir -p $(foreach level,$(CLOCK_GATE_LEVELS),$(BUILD)/$(level)/clock_gates)
	@failed=0; \
	$(foreach level,$(CLOCK_GATE_LEVELS),$(foreach corner,$(CORNERS),$(foreach mode,$(CLOCK_GATE_MODES), \
	    $(call clock_gate_session,$(level),$(corner),constraints/$(level)/$(mode).sdc,$(BUILD)/$(level)/clock_gates/$(mode)_$(corner).rpt);))) \
	exit $$failed

# The reset synchronizers clocked 8 ns late delay every reset term of the
# enables past a word period, so the partition's gates must fail setup
clock_gate_bad_dir := $(BUILD)/link_pair/clock_gates_bad

check-clock-gates-bad: $(clock_gate_inputs) $(RCX_FILES)
	@mkdir -p $(clock_gate_bad_dir)
	@failed=0; \
	{ $(call clock_gate_session,link_pair,slow,tests/cases/late_reset_release.sdc,$(clock_gate_bad_dir)/full_slow.rpt,MODE=full); } > /dev/null; \
	checks/expect_failures.sh $$failed $(clock_gate_bad_dir)/full_slow.rpt \
	    "reset enables full slow" "u_link_a.u_aligner.u_search_gate full slow" "u_counters_word_gate_b full slow"
