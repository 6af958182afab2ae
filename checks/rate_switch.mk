# ===========================================================================
# rate_switch.mk : rate-switch simulation of the routed block with delays
# ===========================================================================

ifndef PNR
include tools/tools.mk
endif

BUILD         ?= build
PDK_REF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RCX_RULES     ?= $(PLATFORM_DIR)/rcx_patterns.rules
TECH_LEF      ?= $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF      ?= $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_slow ?= $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ  ?= $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast ?= $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM          ?= RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LEF      ?= $(PDK_REF)/sg13g2_sram/lef/$(SRAM).lef
SRAM_LIB_slow ?= $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_typ  ?= $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_fast ?= $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

RATE_SWITCH_SIM     ?= tools/rate_switch_sim.sh
RATE_SWITCH_THREADS ?= 4
RATE_SWITCH_TIMEOUT ?= 3600
FIRST_STAGES        ?= checks/first_stages.txt

.PHONY: check-rate-switch check-rate-switch-bad check-rate-switch-bad-timing check-rate-switch-bad-scan \
    check-rate-switch-bad-pins first-stages

rate_switch_dir     := $(BUILD)/rate_switch
rate_switch_corners := slow typ fast
rate_switch_entries := $(rate_switch_dir)/scan_entries.txt

# ---------------------------------------------------------------------------
# Delays
# ---------------------------------------------------------------------------

# Extracted wires of each level, for every corner
define rate_switch_wires

$(rate_switch_dir)/$(1)_$(2).spef: $(BUILD)/$(1)/final.odb $(BUILD)/rcx/rcx_$(2).rules checks/extract_wires.tcl
	@mkdir -p $$(@D)
	@env LAYOUT=$$< SPEF=$$@ CORNER=$(2) RCX_RULES=$(RCX_RULES) RCX_RULES_$(2)=$(BUILD)/rcx/rcx_$(2).rules \
	    $(PNR) $(PNR_LOG) $$(basename $$@)_extract.log checks/extract_wires.tcl > /dev/null \
	    || { tail -20 $$(basename $$@)_extract.log; exit 1; }

endef

$(foreach level,link_pair daq_top,$(foreach corner,$(rate_switch_corners),$(eval $(call rate_switch_wires,$(level),$(corner)))))

rate_switch_env = CORNER=$(1) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB_$(1)=$(CELL_LIB_$(1)) \
    PLATFORM_DIR=$(PLATFORM_DIR)

# The top's session reads the partition's Liberty to link its instances.
# Their arcs are then dropped, and the top's wires into their pins join the
# partition's own SDF. Both rate-mux inputs are timed, and the mean clock
# latency of the mode full is kept for the simulation.
rate_switch_free_pins := u_word_mux.enable_a_reg/Q u_word_mux.enable_b_reg/Q \
    u_core_mux.enable_a_reg/Q u_core_mux.enable_b_reg/Q

define rate_switch_delays

$(rate_switch_dir)/link_pair_$(1).sdf: $(BUILD)/link_pair/final.odb $(rate_switch_dir)/link_pair_$(1).spef checks/write_sdf.tcl
	@env $(call rate_switch_env,$(1)) MACRO_LEFS="$(SRAM_LEF)" MACRO_LIBS_$(1)="$(SRAM_LIB_$(1))" \
	    LAYOUT=$$< SPEF=$(rate_switch_dir)/link_pair_$(1).spef SDF=$$@ MODE_SDC=constraints/link_pair/full.sdc \
	    $(PNR) $(PNR_LOG) $$(basename $$@).log checks/write_sdf.tcl > /dev/null \
	    || { tail -20 $$(basename $$@).log; exit 1; }

$(rate_switch_dir)/daq_top_$(1).sdf $(rate_switch_dir)/latency_$(1).txt &: $(BUILD)/daq_top/final.odb \
    $(rate_switch_dir)/daq_top_$(1).spef $(rate_switch_dir)/link_pair_$(1).sdf \
    $(BUILD)/link_pair/link_pair.lef $(BUILD)/link_pair/link_pair_$(1).lib checks/write_sdf.tcl checks/sdf_partitions.py
	@env $(call rate_switch_env,$(1)) MACRO_LEFS="$(SRAM_LEF) $(BUILD)/link_pair/link_pair.lef" \
	    MACRO_LIBS_$(1)="$(SRAM_LIB_$(1)) $(BUILD)/link_pair/link_pair_$(1).lib" \
	    LAYOUT=$$< SPEF=$(rate_switch_dir)/daq_top_$(1).spef SDF=$(rate_switch_dir)/daq_top_$(1)_router.sdf \
	    MODE_SDC=constraints/daq_top/full.sdc FREE_PINS="$(rate_switch_free_pins)" \
	    LATENCY_FILE=$(rate_switch_dir)/latency_$(1).txt \
	    $(PNR) $(PNR_LOG) $(rate_switch_dir)/daq_top_$(1).log checks/write_sdf.tcl > /dev/null \
	    || { tail -20 $(rate_switch_dir)/daq_top_$(1).log; exit 1; }
	@python3 checks/sdf_partitions.py $(rate_switch_dir)/daq_top_$(1)_router.sdf \
	    $(rate_switch_dir)/link_pair_$(1).sdf link_pair $(rate_switch_dir)/daq_top_$(1).sdf \
	    >> $(rate_switch_dir)/daq_top_$(1).log

endef

$(foreach corner,$(rate_switch_corners),$(eval $(call rate_switch_delays,$(corner))))

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

rate_switch_models := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_REF)/sg13g2_sram/verilog/$(SRAM).v

rate_switch_inputs = $(BUILD)/daq_top/final.v $(BUILD)/link_pair/final.v \
    $(rate_switch_dir)/daq_top_$(1).sdf $(rate_switch_dir)/link_pair_$(1).sdf $(rate_switch_dir)/latency_$(1).txt

# rate_switch_run CORNER,WORK,TOP_SDF
rate_switch_run = env RATE_SWITCH_SIM=$(RATE_SWITCH_SIM) RATE_SWITCH_MODELS="$(rate_switch_models)" \
	    BENCH_FILES="$$(cat tb/bench.f)" SRAM=$(SRAM) SIM_TIMEOUT=$(RATE_SWITCH_TIMEOUT) \
	    SIM_THREADS=$(RATE_SWITCH_THREADS) FIRST_STAGES=$(FIRST_STAGES) SCAN_ENTRIES=$(rate_switch_entries) \
	    checks/rate_switch.sh $(1) $(2) $(3) $(rate_switch_dir)/link_pair_$(1).sdf \
	    $(rate_switch_dir)/latency_$(1).txt $(BUILD)/daq_top/final.v $(BUILD)/link_pair/final.v

# Each corner runs, whatever the one before it gave
check-rate-switch: $(foreach corner,$(rate_switch_corners),$(call rate_switch_inputs,$(corner))) $(FIRST_STAGES) \
    $(rate_switch_entries)
	@failed=0; \
	$(foreach corner,$(rate_switch_corners),$(call rate_switch_run,$(corner),$(rate_switch_dir)/$(corner),$(rate_switch_dir)/daq_top_$(corner).sdf) || failed=1;) \
	exit $$failed

# ---------------------------------------------------------------------------
# First stages
# ---------------------------------------------------------------------------

# The list is committed with its generator, and the simulation compares it
# with the netlists
first-stages:
	@python3 checks/first_stages.py designs/daq_top.json $(FIRST_STAGES) $(CELL_LIB_typ) $(SRAM_LIB_typ)

# ---------------------------------------------------------------------------
# Asynchronous scan entries
# ---------------------------------------------------------------------------

# The chains enter and leave the ring tree once in each partition and at
# the top, where they follow the layout, so the list is built with it
$(rate_switch_entries): $(BUILD)/daq_top/scan_chains.txt $(BUILD)/link_pair/scan_chains.txt checks/scan_entries.py
	@mkdir -p $(@D)
	@python3 checks/scan_entries.py $(BUILD)/daq_top/scan_chains.txt $(BUILD)/link_pair/scan_chains.txt $@

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# A copy of the slow delays with the rise of the word mux's output stage
# 50 ps slower must fail on that mux's pulses and distortion, and on no
# item of the core mux
rate_switch_bad_dir := $(rate_switch_dir)/bad
rate_switch_bad_sdf := $(rate_switch_bad_dir)/daq_top_slow.sdf

check-rate-switch-bad: $(call rate_switch_inputs,slow)
	@mkdir -p $(rate_switch_bad_dir)
	@python3 tests/cases/bad_mux_sdf.py $(rate_switch_dir)/daq_top_slow.sdf $(rate_switch_bad_sdf) \
	    u_word_mux.gate_out 50
	@{ $(call rate_switch_run,slow,$(rate_switch_bad_dir)/run,$(rate_switch_bad_sdf)); } > /dev/null; \
	checks/expect_failures.sh $$? $(rate_switch_bad_dir)/run/rate_switch.rpt \
	    "slow u_word_mux pulses" "slow u_word_mux distortion on clk_160" "slow u_word_mux distortion on clk_80" \
	    && ! grep "u_core_mux" $(rate_switch_bad_dir)/run/rate_switch.rpt | grep -q ' FAIL$$' \
	    || { echo "check-rate-switch-bad: expected the word mux alone to fail"; exit 1; }

# A copy of the slow delays with a 2 ns hold at the data pin of one flop of
# the top must fail on that flop's hold, and on no item outside the timing
# checks. The same run judged against a list without its most violated
# first stage must fail on the list and on that first stage.
rate_switch_hold_dir   := $(rate_switch_dir)/bad_hold
rate_switch_hold_sdf   := $(rate_switch_hold_dir)/daq_top_slow.sdf
rate_switch_hold_list  := $(rate_switch_hold_dir)/first_stages.txt
rate_switch_hold_flop  := u_fast_command.bx_number[0]$$_DFF_PP1_
rate_switch_hold_judge  = python3 checks/timing_checks.py $(rate_switch_hold_dir)/run/violations.txt $(1) \
    --scan-entries $(rate_switch_entries) --design daq_top_tb.dut --netlists daq_top $(BUILD)/daq_top/final.v link_pair $(BUILD)/link_pair/final.v \
    --pin-changes $(rate_switch_hold_dir)/run/probed_pins.txt $(rate_switch_hold_dir)/run/pin_changes.txt \
    daq_top_tb.dut=$(rate_switch_hold_sdf) \
    $(foreach partition,u_pair0 u_pair1 u_pair2 u_pair3,daq_top_tb.dut.$(partition)=$(rate_switch_dir)/link_pair_slow.sdf)

check-rate-switch-bad-timing: $(call rate_switch_inputs,slow) $(FIRST_STAGES) $(rate_switch_entries)
	@mkdir -p $(rate_switch_hold_dir)
	@python3 tests/cases/bad_hold_sdf.py $(rate_switch_dir)/daq_top_slow.sdf $(rate_switch_hold_sdf) \
	    '$(rate_switch_hold_flop)' D 2000
	@{ $(call rate_switch_run,slow,$(rate_switch_hold_dir)/run,$(rate_switch_hold_sdf)); } > /dev/null; \
	checks/expect_failures.sh $$? $(rate_switch_hold_dir)/run/rate_switch.rpt "timing checks" '$(rate_switch_hold_flop)' \
	    && grep -F '$(rate_switch_hold_flop)' $(rate_switch_hold_dir)/run/rate_switch.rpt | grep -q ' hold at D, .* FAIL$$' \
	    && ! grep -v -e 'timing checks' -e 'unexpected violations' $(rate_switch_hold_dir)/run/rate_switch.rpt | grep -q ' FAIL$$' \
	    || { echo 'check-rate-switch-bad-timing: expected the hold at $(rate_switch_hold_flop) to fail'; exit 1; }
	@dropped=$$(python3 tests/cases/bad_first_stages.py $(FIRST_STAGES) $(rate_switch_hold_dir)/run/violations.txt \
	    daq_top_tb.dut $(rate_switch_hold_list)) || exit 1; \
	$(call rate_switch_hold_judge,$(rate_switch_hold_list)) > $(rate_switch_hold_dir)/list.rpt; \
	checks/expect_failures.sh $$? $(rate_switch_hold_dir)/list.rpt "first stages" "$$dropped\$$" \
	    || { echo "check-rate-switch-bad-timing: expected the list without $$dropped to fail"; exit 1; }

# A copy of the delays with a 2 ns hold at the data pin of a flop that the
# transmit tree enters from the ring tree, and at the scan data pin of a
# flop of the transmit tree inside its segment, must fail on both holds.
# The scan entries keep their own violations and fail on no other item.
# The case runs at the fast corner too, where setup at D and at SCD of some
# entries lie 0.1 ps apart.
rate_switch_scan_corners := slow fast
rate_switch_scan_targets := $(foreach corner,$(rate_switch_scan_corners),check-rate-switch-bad-scan-$(corner))
rate_switch_scan_entry   := u_fast_command.queue_bx[2][2]$$_DFFE_PN0P_
rate_switch_scan_inner   := u_fast_command.bx_number[5]$$_DFF_PP1_

.PHONY: $(rate_switch_scan_targets)

$(rate_switch_scan_targets): check-rate-switch-bad-scan-%: $(rate_switch_dir)/daq_top_%.sdf $(rate_switch_dir)/link_pair_%.sdf \
    $(rate_switch_dir)/latency_%.txt $(BUILD)/daq_top/final.v $(BUILD)/link_pair/final.v $(FIRST_STAGES) $(rate_switch_entries)
	@mkdir -p $(rate_switch_dir)/bad_scan_$*
	@grep -q -F '$(rate_switch_scan_entry) ' $(rate_switch_entries) \
	    && ! grep -q -F '$(rate_switch_scan_inner) ' $(rate_switch_entries) \
	    || { echo '$@: $(rate_switch_scan_entry) must be a scan entry, $(rate_switch_scan_inner) not'; exit 1; }
	@python3 tests/cases/bad_hold_sdf.py $(rate_switch_dir)/daq_top_$*.sdf $(rate_switch_dir)/bad_scan_$*/daq_top_$*.sdf.entry \
	    '$(rate_switch_scan_entry)' D 2000
	@python3 tests/cases/bad_hold_sdf.py $(rate_switch_dir)/bad_scan_$*/daq_top_$*.sdf.entry $(rate_switch_dir)/bad_scan_$*/daq_top_$*.sdf \
	    '$(rate_switch_scan_inner)' SCD 2000
	@report=$(rate_switch_dir)/bad_scan_$*/run/rate_switch.rpt; \
	{ $(call rate_switch_run,$*,$(rate_switch_dir)/bad_scan_$*/run,$(rate_switch_dir)/bad_scan_$*/daq_top_$*.sdf); } > /dev/null; \
	checks/expect_failures.sh $$? $$report "timing checks" '$(rate_switch_scan_entry) ' '$(rate_switch_scan_inner) ' \
	    && grep -F '$(rate_switch_scan_entry) ' $$report | grep -q ' hold at D, .* FAIL$$' \
	    && grep -F '$(rate_switch_scan_inner) ' $$report | grep -q ' hold at SCD, .* FAIL$$' \
	    && grep -q 'asynchronous scan entries .* PASS$$' $$report \
	    && ! grep -v -e 'timing checks' -e 'unexpected violations' $$report | grep -q ' FAIL$$' \
	    && test $$(grep -c 'unexpected violations' $$report) -eq 2 \
	    || { echo '$@: expected the holds at $(rate_switch_scan_entry)/D and $(rate_switch_scan_inner)/SCD alone to fail'; exit 1; }

check-rate-switch-bad-scan: $(rate_switch_scan_targets)

# The violations of the typical run of check-rate-switch, with one setup
# added at a scan entry whose D and SCD share its limit. It is timed at a
# change of D, and SCD does not change within the limit before its clock
# edge, so the recorded changes give D, and that setup must fail alone.
rate_switch_pins_run  := $(rate_switch_dir)/typ
rate_switch_pins_dir  := $(rate_switch_dir)/bad_pins
rate_switch_pins_list := $(rate_switch_pins_dir)/violations.txt

check-rate-switch-bad-pins: $(rate_switch_dir)/link_pair_typ.sdf $(rate_switch_dir)/daq_top_typ.sdf $(FIRST_STAGES) $(rate_switch_entries)
	@for file in violations.txt probed_pins.txt pin_changes.txt; do \
	    test -s $(rate_switch_pins_run)/$$file \
	        || { echo "$@: no $(rate_switch_pins_run)/$$file, run make check-rate-switch first"; exit 1; }; \
	done
	@mkdir -p $(rate_switch_pins_dir)
	@entry=$$(PYTHONPATH=checks python3 tests/cases/bad_pin_changes.py $(rate_switch_pins_run)/violations.txt \
	    $(rate_switch_pins_run)/probed_pins.txt $(rate_switch_pins_run)/pin_changes.txt $(FIRST_STAGES) \
	    $(rate_switch_entries) daq_top_tb.dut u_pair1. $(rate_switch_dir)/link_pair_typ.sdf $(rate_switch_pins_list)) \
	    || exit 1; \
	report=$(rate_switch_pins_dir)/timing_checks.rpt; \
	python3 checks/timing_checks.py $(rate_switch_pins_list) $(FIRST_STAGES) --scan-entries $(rate_switch_entries) \
	    --design daq_top_tb.dut --netlists daq_top $(BUILD)/daq_top/final.v link_pair $(BUILD)/link_pair/final.v \
	    --pin-changes $(rate_switch_pins_run)/probed_pins.txt $(rate_switch_pins_run)/pin_changes.txt \
	    daq_top_tb.dut=$(rate_switch_dir)/daq_top_typ.sdf \
	    $(foreach partition,u_pair0 u_pair1 u_pair2 u_pair3,daq_top_tb.dut.$(partition)=$(rate_switch_dir)/link_pair_typ.sdf) \
	    > $$report; \
	checks/expect_failures.sh $$? $$report "timing checks" "$$entry 1 setup at D (of D/SCD" \
	    && grep -v '^timing checks' $(rate_switch_pins_run)/timing_checks.rpt > $(rate_switch_pins_dir)/run.rpt \
	    && grep -v '^timing checks' $$report | grep -v -F "$$entry 1 setup at D (of" > $(rate_switch_pins_dir)/copy.rpt \
	    && cmp -s $(rate_switch_pins_dir)/run.rpt $(rate_switch_pins_dir)/copy.rpt \
	    || { echo "$@: expected the setup at D of $$entry alone to fail"; exit 1; }
