# ===========================================================================
# regs.mk : load enables, their duty, and cell area by role
# ===========================================================================

BUILD    ?= build
PDK_ROOT ?= /opt/pdk
PDK_REF  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_SIM ?= tools/unit_sim.sh

# The unit bench command line sets no thread count, so the runs are held
# to eight processors
MEASURE_SIM ?= taskset -c 0-7 $(UNIT_SIM)

.PHONY: measure-enables measure-area measure-bad-input

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The layouts, netlists and sources measured. For release 1.2, point
# MEASURE_LINK_PAIR, MEASURE_TOP and MEASURE_SOURCES at its build, and
# MEASURE_SIGNOFF at its sign-off reports.
MEASURE              ?= $(BUILD)/measure
MEASURE_LINK_PAIR    ?= $(BUILD)/link_pair
MEASURE_TOP          ?= $(BUILD)/daq_top
MEASURE_SOURCES      ?= .
MEASURE_DESIGN       ?= designs/daq_top.json
MEASURE_SIGNOFF_LINK ?= $(BUILD)/signoff/link_pair/report.json
MEASURE_SIGNOFF_TOP  ?= $(BUILD)/signoff/daq_top/report.json

# Full rate from the workload run, half rate from the half-rate traffic run
MEASURE_FULL_TEST    ?= workload
MEASURE_HALF_TEST    ?= half

MEASURE_LIBERTY ?= $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MEASURE_LEFS    ?= $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(PDK_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(MEASURE_LINK_PAIR)/link_pair.lef
MEASURE_MODELS  ?= $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

MEASURE_LINK_CLOCKS := clk_word,clk_core,clk_tx,clk_ring
MEASURE_TOP_CLOCKS  := clk_160,clk_120,clk_80,ring_clk,test_clk
MEASURE_PAIRS       := daq_top_tb.dut.u_pair0,daq_top_tb.dut.u_pair1,daq_top_tb.dut.u_pair2,daq_top_tb.dut.u_pair3

measure_rtl = $(wildcard $(MEASURE_SOURCES)/rtl/*.sv)

# ---------------------------------------------------------------------------
# Registers with a load enable
# ---------------------------------------------------------------------------

# measure_banks LEVEL,NETLIST,CLOCKS,SCOPES,OUTPUT_FOLDER
measure_banks = python3 analysis/enable_banks.py --netlist $(2) --liberty $(MEASURE_LIBERTY) \
	--lef $(MEASURE_LEFS) --rtl $(measure_rtl) --clocks $(3) --level $(1) \
	--flops-csv $(5)/$(1)_flops.csv --banks-csv $(5)/$(1)_banks.csv \
	--monitor $(5)/$(1)_enable_counters.sv --scopes $(4)

# measure_run RATE,TEST
# The bench must pass, or its counts are not taken
measure_run = rm -f $(MEASURE)/counts_$(1).txt; \
	$(MEASURE_SIM) $(MEASURE)/files.f enable_measure 1 -nospecify +test=$(2) \
	    +enable_counts=$(MEASURE)/counts_$(1).txt > $(MEASURE)/sim_$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(MEASURE)/sim_$(1).log)" != "BENCH PASS" ]; then \
	    tail -5 $(MEASURE)/sim_$(1).log; echo "test=$(2) failed, exit status $$status"; exit 1; fi

measure-enables: $(MEASURE_LINK_PAIR)/synth.v $(MEASURE_TOP)/synth.v bench-sources
	@mkdir -p $(MEASURE)
	$(call measure_banks,link_pair,$(MEASURE_LINK_PAIR)/synth.v,$(MEASURE_LINK_CLOCKS),$(MEASURE_PAIRS),$(MEASURE))
	$(call measure_banks,daq_top,$(MEASURE_TOP)/synth.v,$(MEASURE_TOP_CLOCKS),daq_top_tb.dut,$(MEASURE))
	@python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	    local = lambda name: name if sys.argv[2] == "." else os.path.join(sys.argv[2], *name.split("/")[-2:]); \
	    [print(local(name)) for name in d["files"]]; [print(name) for name in sys.argv[3:]]; \
	    [print(local(name)) for name in d["bench"]["files"]]' \
	    $(MEASURE_DESIGN) $(MEASURE_SOURCES) $(MEASURE_MODELS) > $(MEASURE)/files.f
	@printf '%s\n' $(MEASURE)/link_pair_enable_counters.sv $(MEASURE)/daq_top_enable_counters.sv \
	    analysis/enable_measure.sv >> $(MEASURE)/files.f
	@$(call measure_run,full,$(MEASURE_FULL_TEST))
	@$(call measure_run,half,$(MEASURE_HALF_TEST))
	python3 analysis/enable_duty.py --banks $(MEASURE)/link_pair_banks.csv $(MEASURE)/daq_top_banks.csv \
	    --flops $(MEASURE)/link_pair_flops.csv $(MEASURE)/daq_top_flops.csv \
	    --counts full=$(MEASURE)/counts_full.txt half=$(MEASURE)/counts_half.txt \
	    --csv $(MEASURE)/enable_banks.csv --classes-csv $(MEASURE)/enable_classes.csv \
	    --rst $(MEASURE)/enable_banks.rst

# ---------------------------------------------------------------------------
# Cell area by role
# ---------------------------------------------------------------------------

# measure_area LEVEL,LAYOUT,CLOCKS,REPORT
measure_area = python3 analysis/area_roles.py --def $(2)/final.def --netlist $(2)/final.v \
	--liberty $(MEASURE_LIBERTY) --lef $(MEASURE_LEFS) --level $(1) --clocks $(3) \
	--signoff-report $(4) --csv $(MEASURE)/$(1)_area.csv --rst $(MEASURE)/$(1)_area.rst

measure-area: $(MEASURE_LINK_PAIR)/final.def $(MEASURE_TOP)/final.def
	@mkdir -p $(MEASURE)
	$(call measure_area,link_pair,$(MEASURE_LINK_PAIR),$(MEASURE_LINK_CLOCKS),$(MEASURE_SIGNOFF_LINK))
	$(call measure_area,daq_top,$(MEASURE_TOP),$(MEASURE_TOP_CLOCKS),$(MEASURE_SIGNOFF_TOP))

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# A partition netlist with one line that no rule reads must stop the bank
# list, and the target passes only when it does
measure-bad-input: $(MEASURE_LINK_PAIR)/synth.v
	@mkdir -p $(MEASURE)/bad
	@sed '0,/^  wire _0001_;/s//  wire _0001_;\n  trireg _0001b_;/' $(MEASURE_LINK_PAIR)/synth.v > $(MEASURE)/bad/synth.v
	@if $(call measure_banks,link_pair,$(MEASURE)/bad/synth.v,$(MEASURE_LINK_CLOCKS),$(MEASURE_PAIRS),$(MEASURE)/bad) \
	    > $(MEASURE)/bad/run.log 2>&1; then \
	    echo "bad netlist read without error: FAIL"; exit 1; \
	else cat $(MEASURE)/bad/run.log; echo "bad netlist refused: PASS"; fi
