# ===========================================================================
# lockstep.mk : release 1.2 beside release 1.3 in the locked bench
# ===========================================================================

BUILD            ?= build
PDK_REF          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM             ?= RM_IHPSG13_1P_512x64_c2_bm_bist
LOCKSTEP_RELEASE ?= 1917e8f
LOCKSTEP_SIM     ?= tools/lockstep_sim.sh
LOCKSTEP_JOBS    ?= 4
LOCKSTEP_CPUS    ?= 8
LOCKSTEP_TIMEOUT ?= 900

.PHONY: check-lockstep check-lockstep-bad

lockstep_dir    := $(BUILD)/lockstep
lockstep_design := designs/daq_top.json
lockstep_cells  := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
lockstep_models := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_REF)/sg13g2_sram/verilog/$(SRAM).v
lockstep_bench  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(lockstep_design))
lockstep_tests  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(lockstep_design))
lockstep_inputs := $(lockstep_design) $(wildcard rtl/*.sv) checks/lockstep_sources.py checks/lockstep_port.sv \
    checks/lockstep_run.sh checks/lockstep_report.py $(LOCKSTEP_SIM)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# lockstep_sources DIR
# Release 1.2 comes from its commit, so the check needs the repository's
# history, which a clean clone has
define lockstep_sources
	@test -n "$(lockstep_tests)" || { echo "lockstep: no bench plusargs in $(lockstep_design)"; exit 1; }
	@rm -rf $(1)
	@python3 checks/lockstep_sources.py $(LOCKSTEP_RELEASE) $(lockstep_design) rtl $(1)
	@for file in $(lockstep_cells) $(lockstep_models) $(lockstep_bench); do \
	    test -f $$file || { echo "lockstep: no $$file"; exit 1; }; \
	done
	@printf '%s\n' "-v $(lockstep_cells)" $(lockstep_models) "-f $(1)/design.f" checks/lockstep_port.sv \
	    $(lockstep_bench) > $(1)/run.f
endef

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# lockstep_runs DIR,PLUSARGS
# The runs share nothing but their inputs and go in parallel. Every run is
# reported, whatever the others gave, and status is 1 if any failed. The
# simulator builds on about four threads whatever its thread count, so the
# runs are held to LOCKSTEP_CPUS processors by affinity.
lockstep_runs = printf '%s\n' $(2) \
	    | LOCKSTEP_SIM=$(LOCKSTEP_SIM) LOCKSTEP_TIMEOUT=$(LOCKSTEP_TIMEOUT) \
	      taskset -c 0-$$(( $(LOCKSTEP_CPUS) - 1 )) xargs -P $(LOCKSTEP_JOBS) -I PLUSARG checks/lockstep_run.sh $(1)/runs $(1)/run.f $(1)/ports.txt PLUSARG; \
	status=0; \
	for plusarg in $(2); do \
	    report=$(1)/runs/$${plusarg\#+test=}.rpt; \
	    if [ -s $$report ]; then cat $$report; else echo "$$plusarg: no report"; status=1; fi; \
	    grep -q ' FAIL$$' $$report 2>/dev/null && status=1; \
	done; \
	cat $(1)/runs/*.rpt > $(1)/lockstep.rpt 2>/dev/null

check-lockstep: bench-sources $(lockstep_inputs)
	$(call lockstep_sources,$(lockstep_dir))
	@echo "every port of daq_top and of link_pair at u_pair0 to u_pair3 compared, none left out"
	@start=$$(date +%s); \
	$(call lockstep_runs,$(lockstep_dir),$(lockstep_tests)); \
	printf '%-22s %-78s %s\n' "lockstep" "$(words $(lockstep_tests)) runs, $$(( $$(date +%s) - start )) s" \
	    $$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	exit $$status

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# Release 1.3's copy of link_pair with bit 0 of ring_out_data inverted
# while ring_out_valid is low. The next ring node takes data only with
# valid, so the bench passes, and the run must fail on the ring data
# between the partitions and at the top alone.
lockstep_bad_dir   := $(BUILD)/lockstep_bad
lockstep_bad_test  := +test=full
lockstep_bad_ports := daq_top.ring_out_data $(foreach pair,0 1 2 3,u_pair$(pair).ring_out_data) \
    $(foreach pair,1 2 3,u_pair$(pair).ring_in_data)

check-lockstep-bad: bench-sources $(lockstep_inputs) tests/cases/bad_lockstep_rtl.py
	$(call lockstep_sources,$(lockstep_bad_dir))
	@python3 tests/cases/bad_lockstep_rtl.py $(lockstep_bad_dir)/release13/link_pair.sv $(lockstep_bad_dir)/link_pair.sv \
	    && mv $(lockstep_bad_dir)/link_pair.sv $(lockstep_bad_dir)/release13/link_pair.sv
	@( $(call lockstep_runs,$(lockstep_bad_dir),$(lockstep_bad_test)); exit $$status ) > $(lockstep_bad_dir)/bad.log; \
	checks/expect_failures.sh $$? $(lockstep_bad_dir)/lockstep.rpt $(addprefix "full ,$(addsuffix ",$(lockstep_bad_ports))) \
	    && grep -q '^full .*bench PASS' $(lockstep_bad_dir)/lockstep.rpt \
	    && test $$(grep -c ' FAIL$$' $(lockstep_bad_dir)/lockstep.rpt) -eq $$(( $(words $(lockstep_bad_ports)) + 1 )) \
	    || { cat $(lockstep_bad_dir)/lockstep.rpt; \
	         echo "check-lockstep-bad: expected the ring data alone to differ, with the bench passing"; exit 1; }
