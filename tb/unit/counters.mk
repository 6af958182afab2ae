# ===========================================================================
# counters.mk : saturating counters of both levels at unit level
# ===========================================================================

BUILD    ?= build
UNIT_SIM ?= tools/unit_sim.sh

.PHONY: check-counters check-counters-bad

counters_dir     := $(BUILD)/counters
counters_rtl     := rtl/daq_pkg.sv rtl/sync_bit.sv rtl/pulse_sync.sv rtl/config_load.sv \
    rtl/status_snapshot.sv rtl/link_counters.sv rtl/pair_regs.sv
counters_counter := rtl/pair_counter.sv rtl/top_regs.sv
counters_bench   := tb/unit/counters_tb.sv

# counters_run LABEL,COUNTER_FILES
# One report line per item, and one more for the run's exit status, which a
# failed item also sets
counters_run = mkdir -p $(counters_dir)/$(1); \
	printf '%s\n' $(counters_rtl) $(2) $(counters_bench) > $(counters_dir)/$(1)/files.f; \
	rm -f $(counters_dir)/$(1)/counters.rpt; \
	$(UNIT_SIM) $(counters_dir)/$(1)/files.f counters_tb 1 +report=$(counters_dir)/$(1)/counters.rpt \
	    > $(counters_dir)/$(1)/sim.log 2>&1; \
	status=$$?; \
	if [ -s $(counters_dir)/$(1)/counters.rpt ]; then cat $(counters_dir)/$(1)/counters.rpt; \
	else tail -20 $(counters_dir)/$(1)/sim.log; status=1; fi; \
	printf '%-44s %-58s %s\n' "$(1) simulation" "exit status $$status" \
	    $$([ $$status -eq 0 ] && echo PASS || echo FAIL)

check-counters: $(counters_rtl) $(counters_counter) $(counters_bench)
	@$(call counters_run,rtl,$(counters_counter)); exit $$status

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# Copies of both counters that wrap at 16 bits must fail every saturation
# item and pass every item below the top
counters_wrapping := $(counters_dir)/wrapping_rtl

check-counters-bad: $(counters_rtl) $(counters_counter) $(counters_bench) tests/cases/bad_counters.py
	@python3 tests/cases/bad_counters.py rtl $(counters_wrapping)
	@{ $(call counters_run,wrapping,$(counters_wrapping)/pair_counter.sv $(counters_wrapping)/top_regs.sv); } \
	    > $(counters_dir)/wrapping.log; \
	checks/expect_failures.sh $$status $(counters_dir)/wrapping/counters.rpt \
	    "HDR_ERR_A saturates" "HDR_ERR_B saturates" "RS_CORR_A saturates" "RS_CORR_B saturates" \
	    "RS_UNCORR_A saturates" "RS_UNCORR_B saturates" "LOCKS_A saturates" "LOCKS_B saturates" \
	    "L1A_LOST saturates" "LOCKS_A never decreases" "L1A_LOST never decreases" \
	    && ! grep "just below the top" $(counters_dir)/wrapping/counters.rpt | grep -q ' FAIL$$' \
	    || { echo "check-counters-bad: expected the wrapping copies to fail at the top alone"; exit 1; }
