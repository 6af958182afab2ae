# ===========================================================================
# word_reset.mk : lone word resets on the partition netlist
# ===========================================================================

BUILD     ?= build
RESET_SIM ?= tools/reset_sim.sh

.PHONY: check-word-reset check-word-reset-bad

# Any partition netlist can stand in for the level's own, and the bad input
# needs one with the transfer registers cleared on the clock
RESET_CROSSING_NETLIST  ?= $(BUILD)/link_pair/synth.v
RESET_CROSSING_REPAIRED ?= $(RESET_CROSSING_NETLIST)
RESET_CROSSING_THREADS  ?= 4
RESET_CROSSING_ARGS     ?=

reset_crossing_dir    := $(BUILD)/reset_crossing
reset_crossing_models := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_REF)/sg13g2_sram/verilog/$(SRAM).v
reset_crossing_bench  := model/daq_model_pkg.sv tb/unit/reset_spread.sv tb/unit/uplink_line.sv \
    tb/unit/reset_crossing_tb.sv
reset_crossing_tools  := tb/unit/reset_spread.py $(reset_crossing_bench)

# reset_crossing_run LABEL,NETLIST
# The netlist's copy with a delay on every reset pin runs the bench. One
# report line per item, and one more for the run's exit status and time.
reset_crossing_run = work=$(reset_crossing_dir)/$(1); mkdir -p $$work; \
	rm -f $$work/reset_crossing.rpt; \
	start=$$(date +%s); \
	if python3 tb/unit/reset_spread.py $(2) $$work/spread.v $$work/crossing_probes.svh > $$work/spread.log 2>&1; then \
	    printf '%s\n' +incdir+$$work $$work/spread.v $(reset_crossing_models) $(reset_crossing_bench) \
	        > $$work/files.f; \
	    SIM_THREADS=$(RESET_CROSSING_THREADS) $(RESET_SIM) $$work/files.f reset_crossing_tb \
	        +report=$$work/reset_crossing.rpt $(RESET_CROSSING_ARGS) > $$work/sim.log 2>&1; \
	    status=$$?; \
	    if [ -s $$work/reset_crossing.rpt ]; then cat $$work/reset_crossing.rpt; \
	    else tail -20 $$work/sim.log; status=1; fi; \
	else cat $$work/spread.log; status=1; fi; \
	printf '%-44s %-58s %s\n' "$(1) simulation" "exit status $$status, $$(( $$(date +%s) - start )) s" \
	    $$([ $$status -eq 0 ] && echo PASS || echo FAIL)

check-word-reset: $(RESET_CROSSING_NETLIST) $(reset_crossing_tools)
	@$(call reset_crossing_run,netlist,$(RESET_CROSSING_NETLIST)); exit $$status

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# A repaired netlist whose link a clears its transfer register on the word
# reset at once again must take wrong frames on link a and on link a alone
reset_crossing_bad := $(reset_crossing_dir)/bad_netlist.v

check-word-reset-bad: $(RESET_CROSSING_REPAIRED) $(reset_crossing_tools) tests/cases/bad_reset_crossings.py
	@mkdir -p $(reset_crossing_dir)
	@python3 tests/cases/bad_reset_crossings.py $(RESET_CROSSING_REPAIRED) $(reset_crossing_bad)
	@{ $(call reset_crossing_run,bad,$(reset_crossing_bad)); } > $(reset_crossing_dir)/bad.log; \
	checks/expect_failures.sh $$status $(reset_crossing_dir)/bad/reset_crossing.rpt \
	    "every new valid frame was sent, none twice" \
	    && grep -q 'link a,.* FAIL$$' $(reset_crossing_dir)/bad/reset_crossing.rpt \
	    && ! grep -q 'link b,.* FAIL$$' $(reset_crossing_dir)/bad/reset_crossing.rpt \
	    || { echo "check-word-reset-bad: expected wrong frames on link a alone"; exit 1; }
