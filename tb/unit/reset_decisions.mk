# ===========================================================================
# reset_decisions.mk : L1A queue and rate switch against domain resets
# ===========================================================================

BUILD     ?= build
RESET_SIM ?= tools/reset_sim.sh

.PHONY: check-reset-decisions check-reset-decisions-bad

# The bad input needs a netlist with the repaired queue and rate control
RESET_DECISION_NETLIST  ?= $(BUILD)/daq_top/synth.v
RESET_DECISION_REPAIRED ?= $(RESET_DECISION_NETLIST)
RESET_DECISION_SPREADS  ?= 0 100 300 1000
RESET_DECISION_JOBS     ?= 4
RESET_DECISION_SEED     ?= 1
RESET_DECISION_LIMIT_S  ?= 300
RESET_DECISION_ARGS     ?=

reset_decision_dir    := $(BUILD)/reset_decisions
reset_decision_cells  := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
reset_decision_models := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(reset_decision_cells) \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_REF)/sg13g2_sram/verilog/$(SRAM).v
reset_decision_bench  := rtl/daq_pkg.sv tb/unit/cell_delay.sv tb/unit/reset_spread.sv \
    tb/unit/link_pair_stub.sv tb/unit/reset_decision_tb.sv
reset_decision_tools  := tb/unit/decision_netlist.py tb/unit/reset_decisions.sh $(reset_decision_bench)

reset_decision_env = RESET_SIM=$(RESET_SIM) SPREADS="$(RESET_DECISION_SPREADS)" \
    JOBS=$(RESET_DECISION_JOBS) SEED=$(RESET_DECISION_SEED) LIMIT_S=$(RESET_DECISION_LIMIT_S) \
    CELLS=$(reset_decision_cells) MODELS="$(reset_decision_models)" BENCH="$(reset_decision_bench)"

check-reset-decisions: $(RESET_DECISION_NETLIST) $(reset_decision_tools)
	@$(reset_decision_env) tb/unit/reset_decisions.sh $(RESET_DECISION_NETLIST) \
	    $(reset_decision_dir)/netlist $(RESET_DECISION_ARGS)

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The repaired netlist with the queue's write side and the rate control's
# decision back on the decode and on ro_valid, as in release 1.4, must fail
# both sweeps at every spread
reset_decision_bad      := $(reset_decision_dir)/bad_netlist.v
reset_decision_expected := $(foreach spread,$(RESET_DECISION_SPREADS), \
    "queue, spread $(spread) ps, L1A taken once or not" "stream, spread $(spread) ps, switch at one edge")

check-reset-decisions-bad: $(RESET_DECISION_REPAIRED) $(reset_decision_tools) tests/cases/bad_reset_decisions.py
	@mkdir -p $(reset_decision_dir)
	@python3 tests/cases/bad_reset_decisions.py $(RESET_DECISION_REPAIRED) $(reset_decision_bad)
	@$(reset_decision_env) tb/unit/reset_decisions.sh $(reset_decision_bad) $(reset_decision_dir)/bad \
	    $(RESET_DECISION_ARGS) > $(reset_decision_dir)/bad.rpt; \
	checks/expect_failures.sh $$? $(reset_decision_dir)/bad.rpt $(reset_decision_expected)
