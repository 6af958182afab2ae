# ===========================================================================
# checks.mk : equivalence, floorplan and clock relation checks
# ===========================================================================

include tools/equiv.mk

BUILD ?= build

.PHONY: ci-checks equiv-link_pair equiv-bad check-floorplan-bad report-clock-relations \
    check-floorplan-link_pair check-floorplan-daq_top \
    report-clock-relations-link_pair report-clock-relations-daq_top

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
	    CHECK_REPORT=$(BUILD)/$(1)/floorplan_check.rpt \
	    $(PNR) $(PNR_LOG) $(BUILD)/$(1)/floorplan_check.log checks/floorplan.tcl > /dev/null; \
	status=$$?; \
	if [ -f $(BUILD)/$(1)/floorplan_check.rpt ]; then cat $(BUILD)/$(1)/floorplan_check.rpt; \
	else tail -20 $(BUILD)/$(1)/floorplan_check.log; fi; \
	exit $$status
endef

check-floorplan-link_pair: $(BUILD)/link_pair/$(CHECK_STAGE).def
	$(call floorplan_check,link_pair)

check-floorplan-daq_top: $(BUILD)/daq_top/$(CHECK_STAGE).def
	$(call floorplan_check,daq_top)

# A copy of the placed partition with a pin under the SRAM column and the
# top SRAM flipped must fail, and on those two items
bad_pin    := rd_data[0]
bad_def    := $(BUILD)/link_pair/bad_floorplan.def
bad_report := $(BUILD)/link_pair/bad_floorplan_check.rpt

check-floorplan-bad: $(BUILD)/link_pair/placed.def
	@python3 tests/cases/bad_floorplan.py $< $(SRAM_LEF) '$(bad_pin)' $(bad_def)
	@rm -f $(bad_report)
	@env $(call check_env,link_pair) LAYOUT=$(bad_def) FLOORPLAN_REPORT=$(BUILD)/link_pair/floorplan.rpt \
	    CHECK_REPORT=$(bad_report) $(PNR) $(PNR_LOG) $(basename $(bad_report)).log checks/floorplan.tcl > /dev/null; \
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
# CI
# ---------------------------------------------------------------------------

# Every step runs, whatever the ones before it gave, and each is timed.
# Detailed placement of the partition is a step of its own, so that its
# time is not charged to the first check that reads it.
ci_check_steps := $(BUILD)/link_pair/placed.def equiv-link_pair check-floorplan-link_pair \
    report-clock-relations-link_pair equiv-bad check-floorplan-bad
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
