# ===========================================================================
# scan.mk : scan shift simulation of the routed levels
# ===========================================================================

BUILD    ?= build
PDK_REF  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM     ?= RM_IHPSG13_1P_512x64_c2_bm_bist
CELL_LIB ?= $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_SIM ?= tools/scan_sim.sh

.PHONY: check-scan-link_pair check-scan-daq_top check-scan-bad

# Kit models of the cells and the SRAM
SCAN_MODELS := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_REF)/sg13g2_sram/verilog/$(SRAM).v

scan_env = CELL_LIB=$(CELL_LIB) SCAN_MODELS="$(SCAN_MODELS)" SCAN_SIM="$(SCAN_SIM)"

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

check-scan-link_pair: $(BUILD)/link_pair/final.v $(BUILD)/link_pair/scan_chains.txt
	@env $(scan_env) checks/scan_shift.sh link_pair $(BUILD)/link_pair/scan_chains.txt \
	    $(BUILD)/link_pair/scan_shift $(BUILD)/link_pair/final.v

# The top's chains run on through the four partitions, so the partition's
# netlist is read too
check-scan-daq_top: $(BUILD)/daq_top/final.v $(BUILD)/daq_top/scan_chains.txt $(BUILD)/link_pair/final.v
	@env $(scan_env) checks/scan_shift.sh daq_top $(BUILD)/daq_top/scan_chains.txt \
	    $(BUILD)/daq_top/scan_shift $(BUILD)/daq_top/final.v $(BUILD)/link_pair/final.v

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# A copy of the partition with two links of chain 3 swapped and one link of
# chain 5 open must fail on exactly those two chains
scan_bad_dir   := $(BUILD)/link_pair/scan_shift_bad
scan_bad_swap  := 3
scan_bad_break := 5

check-scan-bad: $(BUILD)/link_pair/final.v $(BUILD)/link_pair/scan_chains.txt
	@rm -rf $(scan_bad_dir) && mkdir -p $(scan_bad_dir)
	@python3 tests/cases/bad_scan_netlist.py $(BUILD)/link_pair/final.v $(BUILD)/link_pair/scan_chains.txt \
	    $(scan_bad_dir)/final.v --swap $(scan_bad_swap) --break $(scan_bad_break)
	@env $(scan_env) checks/scan_shift.sh link_pair $(BUILD)/link_pair/scan_chains.txt \
	    $(scan_bad_dir)/run $(scan_bad_dir)/final.v; \
	checks/expect_failures.sh $$? $(scan_bad_dir)/run/scan_shift.rpt \
	    "chain $(scan_bad_swap) " "chain $(scan_bad_break) " \
	    && test $$(grep -c ' PASS$$' $(scan_bad_dir)/run/scan_shift.rpt) -eq 6 \
	    || { echo "check-scan-bad: expected chains $(scan_bad_swap) and $(scan_bad_break) alone to fail"; exit 1; }
