# ===========================================================================
# checks.mk : equivalence, floorplan, timing, clock and reset checks
# ===========================================================================

include tools/equiv.mk

BUILD ?= build

.PHONY: ci-checks equiv-link_pair equiv-bad check-floorplan-bad report-clock-relations report-transfer-endpoints delivered-clocks transfer-spreads clock-budgets check-delivered-clocks check-delivered-clocks-bad \
    check-floorplan-link_pair check-floorplan-daq_top \
    report-clock-relations-link_pair report-clock-relations-daq_top \
    own-checks check-flat-timing check-clocks check-utilization check-reset-x check-reset-crossings \
    check-flat-timing-bad check-clocks-bad check-utilization-bad check-reset-x-bad check-reset-crossings-bad

# Checks of the routed block that make signoff runs after sign-off
OWN_CHECKS_LIST := check-flat-timing check-clocks check-utilization check-reset-x check-reset-crossings check-gating \
    check-rate-switch check-delivered-clocks

# Layout read by the floorplan check: placed, or final for the routed DEF
CHECK_STAGE ?= placed

# Kit views and settings of a level at the slow corner
check_libs = $(or $(MACRO_LIBS_$(1)_slow),$(MACRO_LIBS_$(1)))
check_env  = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(CELL_LIB) \
    MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(call check_libs,$(1))" \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The netlist after global placement, scan flops swapped in and chains
# stitched or not, against the RTL with scan_en held low
equiv_dir   := $(BUILD)/link_pair
equiv_ports := scan_out
equiv_env    = DESIGN=link_pair RTL_FILES="$(RTL_link_pair)" \
    CELL_LIB=$(CELL_LIB) MACRO_LIBS="$(call check_libs,link_pair)" \
    CLOCKS="clk_word clk_core clk_tx clk_ring" HELD_LOW=scan_en REMOVED_PORTS="$(equiv_ports)" \
    THREADS=$(THREADS) BUDGET_S=$(EQUIV_BUDGET)

define write_equiv_netlist
	@env $(call check_env,link_pair) LAYOUT=$(equiv_dir)/global_place.odb \
	    REMOVED_PORTS="$(equiv_ports)" NETLIST=$(equiv_dir)/equiv_netlist.v \
	    $(PNR) $(PNR_LOG) $(equiv_dir)/equiv_netlist.log checks/equiv_netlist.tcl > /dev/null \
	    || { tail -20 $(equiv_dir)/equiv_netlist.log; exit 1; }
endef

equiv-link_pair: $(equiv_dir)/global_place.odb
	$(write_equiv_netlist)
	@env $(equiv_env) NETLIST=$(equiv_dir)/equiv_netlist.v WORK_DIR=$(equiv_dir)/equiv \
	    $(EQUIV_PROVE) > $(equiv_dir)/equiv.rpt; \
	status=$$?; cat $(equiv_dir)/equiv.rpt; exit $$status

# A copy with one gate changed must be found different. No answer, or a
# proof of equality, fails.
equiv-bad: $(equiv_dir)/global_place.odb
	$(write_equiv_netlist)
	@python3 tests/cases/bad_netlist.py $(equiv_dir)/equiv_netlist.v $(equiv_dir)/equiv_bad_netlist.v
	@env $(equiv_env) NETLIST=$(equiv_dir)/equiv_bad_netlist.v WORK_DIR=$(equiv_dir)/equiv_bad \
	    $(EQUIV_PROVE); status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "equiv-bad: the changed gate was found"; \
	else \
	    echo "equiv-bad: expected a difference, the proof ended with status $$status"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Floorplan and scan
# ---------------------------------------------------------------------------

# floorplan_check LEVEL
define floorplan_check
	@rm -f $(BUILD)/$(1)/floorplan_check.rpt
	@env $(call check_env,$(1)) LAYOUT=$(BUILD)/$(1)/$(CHECK_STAGE).def FLOORPLAN_REPORT=$(BUILD)/$(1)/floorplan.rpt \
	    START_REPORT=$(BUILD)/link_pair/utilization.rpt CHECK_REPORT=$(BUILD)/$(1)/floorplan_check.rpt \
	    $(PNR) $(PNR_LOG) $(BUILD)/$(1)/floorplan_check.log checks/floorplan.tcl > /dev/null; \
	status=$$?; \
	if [ -f $(BUILD)/$(1)/floorplan_check.rpt ]; then cat $(BUILD)/$(1)/floorplan_check.rpt; \
	else tail -20 $(BUILD)/$(1)/floorplan_check.log; fi; \
	exit $$status
endef

# Starting utilization of the scan netlist, which the floorplan check reads
$(BUILD)/link_pair/utilization.rpt: $(BUILD)/link_pair/floorplan.odb $(BUILD)/link_pair/floorplan.rpt checks/utilization.tcl
	@failed=0; $(call utilization_session,$<,$@) > /dev/null; exit 0

check-floorplan-link_pair: $(BUILD)/link_pair/$(CHECK_STAGE).def $(BUILD)/link_pair/utilization.rpt
	$(call floorplan_check,link_pair)

check-floorplan-daq_top: $(BUILD)/daq_top/$(CHECK_STAGE).def
	$(call floorplan_check,daq_top)

# A copy of the placed partition with a pin under the SRAM column and the
# top SRAM flipped must fail, and on those two items
bad_pin    := rd_data[0]
bad_def    := $(BUILD)/link_pair/bad_floorplan.def
bad_report := $(BUILD)/link_pair/bad_floorplan_check.rpt

check-floorplan-bad: $(BUILD)/link_pair/placed.def $(BUILD)/link_pair/utilization.rpt
	@python3 tests/cases/bad_floorplan.py $< $(SRAM_LEF) '$(bad_pin)' $(bad_def)
	@rm -f $(bad_report)
	@env $(call check_env,link_pair) LAYOUT=$(bad_def) FLOORPLAN_REPORT=$(BUILD)/link_pair/floorplan.rpt \
	    START_REPORT=$(BUILD)/link_pair/utilization.rpt CHECK_REPORT=$(bad_report) $(PNR) $(PNR_LOG) $(basename $(bad_report)).log checks/floorplan.tcl > /dev/null; \
	checks/expect_failures.sh $$? $(bad_report) "south pins under the SRAM column" "SRAM orientation, north to south" \
	    && grep -F "south pins under the SRAM column" $(bad_report) | grep -qF '$(bad_pin)'

# ---------------------------------------------------------------------------
# Clock relations
# ---------------------------------------------------------------------------

report-clock-relations: report-clock-relations-link_pair report-clock-relations-daq_top

# clock_relations LEVEL
define clock_relations
	@rm -f $(BUILD)/$(1)/clock_relations.rpt
	@env $(call check_env,$(1)) LAYOUT=$(BUILD)/$(1)/placed.odb \
	    $(PNR) $(PNR_LOG) $(BUILD)/$(1)/clock_relations.log checks/clock_relations.tcl > /dev/null; \
	status=$$?; \
	if [ -f $(BUILD)/$(1)/clock_relations.rpt ]; then cat $(BUILD)/$(1)/clock_relations.rpt; \
	else tail -20 $(BUILD)/$(1)/clock_relations.log; fi; \
	exit $$status
endef

report-clock-relations-link_pair: $(BUILD)/link_pair/placed.odb
	$(call clock_relations,link_pair)

report-clock-relations-daq_top: $(BUILD)/daq_top/placed.odb
	$(call clock_relations,daq_top)

# ---------------------------------------------------------------------------
# Flat timing and clock trees
# ---------------------------------------------------------------------------

# The top's netlist with the partition's linked in for every instance, each
# level's extracted wires, and the top's constraints of each mode
flat_inputs := $(BUILD)/daq_top/final.v $(BUILD)/daq_top/final_timing.rpt \
    $(BUILD)/link_pair/final.v $(BUILD)/link_pair/final_timing.rpt

# flat_session SCRIPT,CORNER,REPORT,SETTINGS
# Sets failed when the session fails or stops
flat_session = rm -f $(3); \
	env BUILD_ROOT=$(BUILD) CORNER=$(2) CELL_LIB=$(CELL_LIB_$(2)) MACRO_LIBS="$(SRAM_LIB_$(2))" \
	    CHECK_REPORT=$(3) $(4) $(PNR) $(PNR_LOG) $(basename $(3)).log $(1) > /dev/null \
	    || failed=1; \
	if [ -s $(3) ]; then cat $(3); else tail -20 $(basename $(3)).log; failed=1; fi

# One session for each corner, in which every mode is timed
check-flat-timing: $(flat_inputs)
	@failed=0; \
	$(call flat_session,checks/flat_timing.tcl,slow,$(BUILD)/daq_top/flat_timing_slow.rpt,PATH_REPORT=$(BUILD)/daq_top/flat_paths_slow.rpt); \
	$(call flat_session,checks/flat_timing.tcl,fast,$(BUILD)/daq_top/flat_timing_fast.rpt,PATH_REPORT=$(BUILD)/daq_top/flat_paths_fast.rpt); \
	exit $$failed

# Tree figures of the rate modes at the slow corner
check-clocks: $(flat_inputs)
	@failed=0; \
	$(call flat_session,checks/clock_tree.tcl,slow,$(BUILD)/daq_top/flat_clocks.rpt); \
	exit $$failed

# The partition's wires with one loaded net left out must fail on the
# wires of every mode
flat_bad_spef     := $(BUILD)/daq_top/flat_bad/link_pair_slow.spef
flat_bad_settings := PARTITION_SPEF=$(flat_bad_spef) PATH_REPORT=$(dir $(flat_bad_spef))flat_paths.rpt

check-flat-timing-bad: $(flat_inputs)
	@mkdir -p $(dir $(flat_bad_spef))
	@python3 tests/cases/bad_spef.py $(BUILD)/link_pair/final_timing_slow.spef $(flat_bad_spef)
	@failed=0; \
	{ $(call flat_session,checks/flat_timing.tcl,slow,$(dir $(flat_bad_spef))flat_timing.rpt,$(flat_bad_settings)); } > /dev/null; \
	checks/expect_failures.sh $$failed $(dir $(flat_bad_spef))flat_timing.rpt \
	    "wires full slow" "wires half slow" "wires shift slow"

# Limits far under the figures of a closed tree must fail on the
# partitions' skew and the PHY-facing latency
clock_bad_limits := PARTITION_SKEW_LIMIT=0.05 PHY_TOLERANCE=0.02

check-clocks-bad: $(flat_inputs)
	@mkdir -p $(BUILD)/daq_top/flat_bad
	@failed=0; \
	{ $(call flat_session,checks/clock_tree.tcl,slow,$(BUILD)/daq_top/flat_bad/flat_clocks.rpt,$(clock_bad_limits)); } > /dev/null; \
	checks/expect_failures.sh $$failed $(BUILD)/daq_top/flat_bad/flat_clocks.rpt \
	    "full skew in u_pair0" "half skew in u_pair3" "full latency of phy_rx_data registers"

# ---------------------------------------------------------------------------
# Utilization and partition row
# ---------------------------------------------------------------------------

# The starting utilization from the floorplan's own report and from the
# scan-inserted netlist, then the row and channels of the top from its
# floorplan check
row_items := "partitions in a row, north edge" "channels between partitions"

# utilization_session FLOORPLAN_DB,REPORT,SETTINGS
utilization_session = rm -f $(2); \
	env $(call check_env,link_pair) LAYOUT=$(1) FLOORPLAN_REPORT=$(BUILD)/link_pair/floorplan.rpt \
	    CHECK_REPORT=$(2) $(3) $(PNR) $(PNR_LOG) $(basename $(2)).log checks/utilization.tcl > /dev/null \
	    || failed=1; \
	if [ -s $(2) ]; then cat $(2); else tail -20 $(basename $(2)).log; failed=1; fi

# row_session LAYOUT,REPORT
# Only the row items of the top's floorplan check are judged here
row_session = rm -f $(2); \
	env $(call check_env,daq_top) LAYOUT=$(1) FLOORPLAN_REPORT=$(BUILD)/daq_top/floorplan.rpt \
	    CHECK_REPORT=$(2) $(PNR) $(PNR_LOG) $(basename $(2)).log checks/floorplan.tcl > /dev/null; \
	for item in $(row_items); do \
	    line=$$(grep -F "$$item" $(2) 2>/dev/null | head -1); \
	    case $$line in \
	        *PASS) echo "$$line" ;; \
	        "")    printf '%-44s %-58s %s\n' "$$item" "not evaluated" FAIL; failed=1 ;; \
	        *)     echo "$$line"; failed=1 ;; \
	    esac; \
	done

check-utilization: $(BUILD)/link_pair/floorplan.odb $(BUILD)/link_pair/floorplan.rpt $(BUILD)/daq_top/$(CHECK_STAGE).def
	@failed=0; \
	$(call utilization_session,$(BUILD)/link_pair/floorplan.odb,$(BUILD)/link_pair/utilization.rpt); \
	$(call row_session,$(BUILD)/daq_top/$(CHECK_STAGE).def,$(BUILD)/daq_top/row_check.rpt); \
	exit $$failed

# A tolerance of half a point must fail on both utilization figures, and a
# copy of the placed top with u_pair3 moved 20 um east on the channels
bad_row_def := $(BUILD)/daq_top/row_bad/placed.def

check-utilization-bad: $(BUILD)/link_pair/floorplan.odb $(BUILD)/link_pair/floorplan.rpt $(BUILD)/daq_top/placed.def
	@mkdir -p $(dir $(bad_row_def))
	@python3 tests/cases/bad_channel.py $(BUILD)/daq_top/placed.def u_pair3 20 $(bad_row_def)
	@failed=0; \
	{ $(call utilization_session,$(BUILD)/link_pair/floorplan.odb,$(dir $(bad_row_def))utilization.rpt,UTILIZATION_TOLERANCE=0.005 LISTED_MISSES=/dev/null); \
	  $(call row_session,$(bad_row_def),$(dir $(bad_row_def))row_check.rpt); } > $(dir $(bad_row_def))items.rpt; \
	checks/expect_failures.sh $$failed $(dir $(bad_row_def))items.rpt \
	    "starting utilization, floorplan report" "starting utilization, scan netlist" "channels between partitions"

# ---------------------------------------------------------------------------
# Reset from X
# ---------------------------------------------------------------------------

RESET_SIM ?= tools/reset_sim.sh

reset_x_dir    := $(BUILD)/reset_x
reset_x_models := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_REF)/sg13g2_sram/verilog/$(SRAM).v

# reset_x_run LABEL,SOURCES,PLUSARGS
# Every control output is judged in a report line, and the run's own
# status, which a failed assertion of the RTL sets too, in one more
reset_x_run = mkdir -p $(reset_x_dir)/$(1); \
	printf '%s\n' $(2) $(reset_x_models) checks/reset_x_tb.sv > $(reset_x_dir)/$(1)/files.f; \
	rm -f $(reset_x_dir)/$(1)/reset_x.rpt; \
	SIM_THREADS=$(THREADS) $(RESET_SIM) $(reset_x_dir)/$(1)/files.f reset_x_tb +label=$(1) \
	    +report=$(reset_x_dir)/$(1)/reset_x.rpt $(3) > $(reset_x_dir)/$(1)/sim.log 2>&1; \
	status=$$?; \
	if [ -s $(reset_x_dir)/$(1)/reset_x.rpt ]; then cat $(reset_x_dir)/$(1)/reset_x.rpt; \
	else tail -20 $(reset_x_dir)/$(1)/sim.log; fi; \
	printf '%-44s %-58s %s\n' "$(1) simulation" "exit status $$status" \
	    $$([ $$status -eq 0 ] && [ -s $(reset_x_dir)/$(1)/reset_x.rpt ] && echo PASS || echo FAIL); \
	if [ $$status -ne 0 ] || [ ! -s $(reset_x_dir)/$(1)/reset_x.rpt ]; then failed=1; fi

# The RTL, then the routed netlists of both levels
check-reset-x: $(RTL_daq_top) $(BUILD)/daq_top/final.v $(BUILD)/link_pair/final.v
	@failed=0; \
	$(call reset_x_run,rtl,$(RTL_daq_top)); \
	$(call reset_x_run,netlist,$(BUILD)/link_pair/final.v $(BUILD)/daq_top/final.v); \
	exit $$failed

# The core reset never applied must leave the readout outputs unknown
check-reset-x-bad: $(RTL_daq_top)
	@failed=0; \
	{ $(call reset_x_run,rtl_bad,$(RTL_daq_top),+skip_reset=rst_core_n); } > $(reset_x_dir)/rtl_bad.rpt; \
	checks/expect_failures.sh $$failed $(reset_x_dir)/rtl_bad.rpt \
	    "rtl_bad ro_valid after reset" "rtl_bad ro_last after reset"

# ---------------------------------------------------------------------------
# Reset domain crossings
# ---------------------------------------------------------------------------

# Both levels' synthesized netlists, linked flat
reset_crossings_dir := $(BUILD)/daq_top/reset_crossings

# reset_crossings_run NETLISTS,REPORT,LISTED
reset_crossings_run = mkdir -p $(reset_crossings_dir); rm -f $(2); \
	env DESIGN=daq_top CELL_LIB=$(CELL_LIB) MACRO_LIBS="$(SRAM_LIB)" NETLISTS="$(1)" \
	    FIRST_STAGES=$(FIRST_STAGES) QUALIFIED=checks/reset_crossings.txt LISTED_MISSES=$(3) \
	    CHECK_REPORT=$(2) $(PNR) $(PNR_LOG) $(basename $(2)).log checks/reset_crossings.tcl > /dev/null \
	    || failed=1; \
	if [ -s $(2) ]; then cat $(2); else tail -20 $(basename $(2)).log; failed=1; fi

check-reset-crossings: $(BUILD)/link_pair/synth.v $(BUILD)/daq_top/synth.v
	@failed=0; \
	$(call reset_crossings_run,$^,$(reset_crossings_dir)/reset_crossings.rpt,checks/listed_misses.txt); \
	exit $$failed

# Release 1.3's transfer register, cleared at once by the word reset, in
# place of the partition's netlist, and then a word synchronizer whose last
# stage takes the raw reset
reset_crossings_bad := $(reset_crossings_dir)/bad/link_pair.v

check-reset-crossings-bad: $(BUILD)/link_pair/synth.v $(BUILD)/daq_top/synth.v
	@mkdir -p $(dir $(reset_crossings_bad))
	@python3 tests/cases/bad_reset_crossings.py $(BUILD)/link_pair/synth.v $(reset_crossings_bad)
	@failed=0; \
	{ $(call reset_crossings_run,$(reset_crossings_bad) $(BUILD)/daq_top/synth.v,$(reset_crossings_dir)/bad.rpt,/dev/null); } \
	    > $(reset_crossings_dir)/bad_items.rpt; \
	checks/expect_failures.sh $$failed $(reset_crossings_dir)/bad.rpt \
	    "u_pair*.u_link_a.u_aligner (word) -> core"
	@python3 tests/cases/bad_reset_sync.py $(BUILD)/link_pair/synth.v $(reset_crossings_dir)/bad/link_pair_sync.v
	@failed=0; \
	{ $(call reset_crossings_run,$(reset_crossings_dir)/bad/link_pair_sync.v $(BUILD)/daq_top/synth.v,$(reset_crossings_dir)/bad_sync.rpt,/dev/null); } \
	    > $(reset_crossings_dir)/bad_sync_items.rpt; \
	checks/expect_failures.sh $$failed $(reset_crossings_dir)/bad_sync.rpt \
	    "synchronizer u_pair0.u_reset_word"

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Every check runs, whatever the ones before it gave
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS_LIST); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# Every step runs, whatever the ones before it gave, and each is timed.
# Detailed placement of the partition is a step of its own, so that its
# time is not charged to the first check that reads it.
ci_check_steps := $(BUILD)/link_pair/placed.def equiv-link_pair check-floorplan-link_pair \
    report-clock-relations-link_pair equiv-bad check-floorplan-bad check-counters check-counters-bad \
    check-reset-crossings check-reset-crossings-bad
ci_makefiles := -f Makefile $(if $(shell grep -l '^include checks/checks.mk' Makefile),,-f checks/checks.mk)

ci-checks:
	@failed=""; mkdir -p $(BUILD); rm -f $(BUILD)/ci_checks.rpt; \
	for step in ci-flow $(ci_check_steps); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $(ci_makefiles) $$step; then result=PASS; else result=FAIL; failed="$$failed $$step"; fi; \
	    printf '%-36s %6d s  %s\n' $${step#$(BUILD)/} $$(( $$(date +%s) - start )) $$result >> $(BUILD)/ci_checks.rpt; \
	    if [ $$step = ci-flow ] && [ $$result = FAIL ]; then break; fi; \
	done; \
	echo "=== summary"; cat $(BUILD)/ci_checks.rpt; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ---------------------------------------------------------------------------
# Tight hold endpoints
# ---------------------------------------------------------------------------

# Partition endpoints within 0.05 ns of a hold miss in mode half at the fast
# corner, flat, with their flat setup slack in mode full at the slow corner
transfer_dir := $(BUILD)/daq_top/transfers

report-transfer-endpoints: $(flat_inputs)
	@mkdir -p $(transfer_dir)
	@failed=0; \
	transfer_settings="HOLD_LIMIT=0.05 HOLD_MODE=half SETUP_MODE=full ENDPOINT_LIST=$(transfer_dir)/hold.txt SETUP_LIST=$(transfer_dir)/setup.txt"; \
	$(call flat_session,checks/transfer_endpoints.tcl,fast,$(transfer_dir)/hold.rpt,$$transfer_settings STEP=hold); \
	$(call flat_session,checks/transfer_endpoints.tcl,slow,$(transfer_dir)/setup.rpt,$$transfer_settings STEP=setup); \
	[ $$failed = 0 ] && python3 checks/transfer_endpoints.py $(transfer_dir)/hold.txt $(transfer_dir)/setup.txt \
	    "hold half fast and setup full slow, flat" > $(transfer_dir)/transfer_endpoints.rpt || failed=1; \
	cat $(transfer_dir)/transfer_endpoints.rpt; exit $$failed

# ---------------------------------------------------------------------------
# Clocks that the top delivers to the partitions
# ---------------------------------------------------------------------------

# Early and late arrivals at every partition clock pin of the routed top,
# one session for each mode and corner, and the spreads of the partition's
# transfers. 'make delivered-clocks RUN="..."' writes the partition's
# sign-off figures from them, and 'make clock-budgets RUN="..."' the
# layout's budgets. The check fails where the routed top delivers more
# spread than the sign-off figures allow.
delivered_dir      := $(BUILD)/daq_top/delivered
delivered_arrivals := $(foreach mode,full half,$(foreach corner,slow fast,$(delivered_dir)/$(mode)_$(corner).txt)) \
    $(delivered_dir)/shift_fast.txt
delivered_file     := constraints/link_pair/delivered_clocks.tcl

$(delivered_dir)/%.txt: $(BUILD)/daq_top/final_timing.rpt flow/delivered_clocks.tcl $(FLOW_LIB)
	@mkdir -p $(@D)
	@env $(daq_top_env) CORNER=$(lastword $(subst _, ,$*)) MODE_SDC=constraints/daq_top/$(firstword $(subst _, ,$*)).sdc \
	    ARRIVALS=$@.part $(PNR) $(PNR_LOG) $(basename $@).log flow/delivered_clocks.tcl > /dev/null \
	    || { tail -20 $(basename $@).log; exit 1; }
	@mv $@.part $@

delivered-clocks: $(delivered_arrivals)
	@test -n "$(RUN)" || { echo "RUN names the layout, for example RUN=\"run R18\""; exit 1; }
	@python3 flow/delivered_clocks.py write $(delivered_file) "$(RUN)" $(delivered_arrivals)

# The figures that the partition's last routed step times its transfers
# with, from what this top delivers
transfer-spreads: $(delivered_arrivals)
	@test -n "$(RUN)" || { echo "RUN names the layout, for example RUN=\"run R18\""; exit 1; }
	@python3 flow/delivered_clocks.py write constraints/link_pair/transfer_spreads.tcl "$(RUN)" $(delivered_arrivals)

# The layout's budgets, with allowances over what this top delivers
clock-budgets: $(delivered_arrivals)
	@test -n "$(RUN)" || { echo "RUN names the layout, for example RUN=\"run R18\""; exit 1; }
	@python3 flow/delivered_clocks.py budget constraints/link_pair/clock_budgets.tcl "$(RUN)" $(delivered_arrivals)

check-delivered-clocks: $(delivered_arrivals)
	@python3 flow/delivered_clocks.py check $(delivered_file) $(delivered_arrivals)

# The constraints with every figure cut to nothing must fail
check-delivered-clocks-bad: $(delivered_arrivals)
	@mkdir -p $(delivered_dir)/bad
	@sed -E 's/^( +(full|half) +clk_[a-z]+ +clk_[a-z]+ +)[0-9.]+ +[0-9.]+$$/\10.000  0.000/' $(delivered_file) \
	    > $(delivered_dir)/bad/delivered_clocks.tcl
	@failed=0; python3 flow/delivered_clocks.py check $(delivered_dir)/bad/delivered_clocks.tcl $(delivered_arrivals) \
	    > $(delivered_dir)/bad/check.rpt || failed=1; \
	checks/expect_failures.sh $$failed $(delivered_dir)/bad/check.rpt "hold  half  clk_word  -> clk_core"
