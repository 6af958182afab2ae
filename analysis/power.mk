# ===========================================================================
# power.mk : power of both levels by class and by unit
# ===========================================================================

BUILD         ?= build
PDK_REF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM          ?= RM_IHPSG13_1P_512x64_c2_bm_bist

# Inputs of the measurement, by default the base build's
POWER_PARTITION_DIR ?= $(BUILD)/link_pair
POWER_TOP_DIR       ?= $(BUILD)/daq_top
POWER_DELAYS_DIR    ?= $(BUILD)/rate_switch
POWER_SOURCES       ?= $(BUILD)/bench
POWER_DIR           ?= $(BUILD)/measure

POWER_SIM         ?= tools/rate_switch_sim.sh
POWER_SIM_THREADS ?= 4
POWER_SIM_TIMEOUT ?= 5400
THREADS           ?= 8

.PHONY: measure-power measure-power-bad

power_tech_lef  := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
power_cell_lef  := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
power_sram_lef  := $(PDK_REF)/sg13g2_sram/lef/$(SRAM).lef
power_cell_lib  := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
power_sram_lib  := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
power_modes     := full half

# The workload is the run that sign-off takes. Only test=half runs at half
# rate from the start, so it stands for the half-rate workload.
power_test_full := workload
power_test_half := half

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

power_models := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_REF)/sg13g2_sram/verilog/$(SRAM).v

power_delays = $(POWER_DELAYS_DIR)/daq_top_typ.sdf $(POWER_DELAYS_DIR)/link_pair_typ.sdf \
    $(POWER_DELAYS_DIR)/latency_typ.txt

define power_simulation

$(POWER_DIR)/sim_$(1)/window.txt: $(POWER_TOP_DIR)/final.v $(POWER_PARTITION_DIR)/final.v $(power_delays) \
    analysis/power_window.sv analysis/power_sim.sh $(POWER_SOURCES)/applied.txt
	@env POWER_SIM=$(POWER_SIM) POWER_MODELS="$(power_models)" SIM_TIMEOUT=$(POWER_SIM_TIMEOUT) \
	    SIM_THREADS=$(POWER_SIM_THREADS) BENCH_FILES="$$$$(sed 's|^|$(POWER_SOURCES)/|' $(POWER_SOURCES)/tb/bench.f)" \
	    analysis/power_sim.sh $(power_test_$(1)) $(POWER_DIR)/sim_$(1) $(POWER_TOP_DIR)/final.v \
	    $(POWER_PARTITION_DIR)/final.v $(power_delays)

endef

$(foreach mode,$(power_modes),$(eval $(call power_simulation,$(mode))))

# ---------------------------------------------------------------------------
# Activity and power of each instance
# ---------------------------------------------------------------------------

# The partition's rates are those of u_pair0, as at sign-off
power_scope_link_pair := daq_top_tb.dut.u_pair0
power_scope_daq_top   := daq_top_tb.dut

power_lefs_link_pair := $(power_tech_lef) $(power_cell_lef) $(power_sram_lef)
power_libs_link_pair := $(power_cell_lib) $(power_sram_lib)
power_spef_link_pair := $(POWER_PARTITION_DIR)/final_typ.spef
power_def_link_pair  := $(POWER_PARTITION_DIR)/final.def

power_lefs_daq_top := $(power_lefs_link_pair) $(POWER_PARTITION_DIR)/link_pair.lef
power_libs_daq_top := $(power_libs_link_pair) $(POWER_PARTITION_DIR)/link_pair_typ.lib
power_spef_daq_top := $(POWER_DELAYS_DIR)/daq_top_typ.spef
power_def_daq_top  := $(POWER_TOP_DIR)/final.def

define power_instances

$(POWER_DIR)/$(1)_$(2)_activity.tsv: $(POWER_DIR)/sim_$(2)/window.txt analysis/vcd_activity.py
	@python3 analysis/vcd_activity.py $(POWER_DIR)/sim_$(2)/activity.vcd $(power_scope_$(1)) \
	    $$$$(cat $$<) $$@

$(POWER_DIR)/$(1)_$(2)_instances.tsv: $(POWER_DIR)/$(1)_$(2)_activity.tsv $(power_def_$(1)) $(power_spef_$(1)) \
    constraints/$(1)/$(2).sdc analysis/power_classes.tcl
	@env LEF_FILES="$(power_lefs_$(1))" LIB_FILES="$(power_libs_$(1))" LAYOUT=$(power_def_$(1)) \
	    SPEF=$(power_spef_$(1)) MODE_SDC=constraints/$(1)/$(2).sdc ACTIVITY=$$< INSTANCES=$$@.part \
	    openroad -no_splash -threads $(THREADS) -exit analysis/power_classes.tcl > $(POWER_DIR)/$(1)_$(2)_power.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/$(1)_$(2)_power.log; rm -f $$@.part; exit 1; }
	@grep -v '^\[INFO' $(POWER_DIR)/$(1)_$(2)_power.log
	@mv $$@.part $$@

endef

$(foreach level,link_pair daq_top,$(foreach mode,$(power_modes),$(eval $(call power_instances,$(level),$(mode)))))

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

power_mode_args = $(foreach mode,$(power_modes),--mode $(mode) $(POWER_DIR)/$(1)_$(mode)_instances.tsv)

# A sentence on the runs, from the windows of the simulations
power_source = --source "Mode full is taken from the run test=$(power_test_full) (0 to \
    $$(cat $(POWER_DIR)/sim_full/window.txt) ns) and mode half from the run test=$(power_test_half) \
    (0 to $$(cat $(POWER_DIR)/sim_half/window.txt) ns), both with the routed netlists and their typical \
    delays.$(if $(filter daq_top,$(1)), The partitions count with the figures of u_pair0 above.)"

$(POWER_DIR)/link_pair_power.csv $(POWER_DIR)/link_pair_power.rst &: \
    $(foreach mode,$(power_modes),$(POWER_DIR)/link_pair_$(mode)_instances.tsv) analysis/power_classes.py
	@python3 analysis/power_classes.py link_pair $(call power_mode_args,link_pair) $(call power_source,link_pair) \
	    $(POWER_DIR)/link_pair_power.csv $(POWER_DIR)/link_pair_power.rst

$(POWER_DIR)/daq_top_power.csv $(POWER_DIR)/daq_top_power.rst &: \
    $(foreach mode,$(power_modes),$(POWER_DIR)/daq_top_$(mode)_instances.tsv) $(POWER_DIR)/link_pair_power.csv \
    analysis/power_classes.py
	@python3 analysis/power_classes.py daq_top --partition $(POWER_DIR)/link_pair_power.csv \
	    $(call power_mode_args,daq_top) $(call power_source,daq_top) $(POWER_DIR)/daq_top_power.csv $(POWER_DIR)/daq_top_power.rst

measure-power: $(POWER_DIR)/link_pair_power.rst $(POWER_DIR)/daq_top_power.rst
	@cat $^ > $(POWER_DIR)/power.rst
	@cat $(POWER_DIR)/power.rst

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The partition's session without its activity file must stop, and so
# must the tables when one instance of the full mode has a name that no
# rule places
power_bad_dir := $(POWER_DIR)/bad

measure-power-bad: $(POWER_DIR)/link_pair_full_instances.tsv $(POWER_DIR)/link_pair_half_instances.tsv
	@mkdir -p $(power_bad_dir)
	@env LEF_FILES="$(power_lefs_link_pair)" LIB_FILES="$(power_libs_link_pair)" LAYOUT=$(power_def_link_pair) \
	    SPEF=$(power_spef_link_pair) MODE_SDC=constraints/link_pair/full.sdc \
	    ACTIVITY=$(power_bad_dir)/missing.tsv INSTANCES=$(power_bad_dir)/instances.tsv \
	    openroad -no_splash -threads $(THREADS) -exit analysis/power_classes.tcl > $(power_bad_dir)/missing.log 2>&1; \
	status=$$?; grep '^power_classes' $(power_bad_dir)/missing.log; \
	[ $$status -ne 0 ] && grep -q 'missing.tsv is missing' $(power_bad_dir)/missing.log \
	    || { echo "measure-power-bad: expected the session without activity to fail"; exit 1; }
	@{ cat $(POWER_DIR)/link_pair_full_instances.tsv; \
	    printf 'stray_gate1\tsg13g2_nand2_1\tlogic\t1e-6\t1e-6\t1e-9\t0.0\t-\t-\n'; } > $(power_bad_dir)/instances.tsv
	@python3 analysis/power_classes.py link_pair --mode full $(power_bad_dir)/instances.tsv \
	    --mode half $(POWER_DIR)/link_pair_half_instances.tsv $(power_bad_dir)/power.csv $(power_bad_dir)/power.rst \
	    2> $(power_bad_dir)/unit.log; \
	status=$$?; cat $(power_bad_dir)/unit.log; \
	[ $$status -ne 0 ] && grep -q 'cannot be given a unit, first stray_gate1' $(power_bad_dir)/unit.log \
	    || { echo "measure-power-bad: expected the unplaced instance to fail"; exit 1; }
