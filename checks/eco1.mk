# ===========================================================================
# eco1.mk : the release 1.2 bench check on both releases' RTL
# ===========================================================================

.PHONY: check-eco1-bench

eco1_bench_dir    := $(BUILD)/eco1/bench
eco1_bench_models := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_REF)/sg13g2_sram/verilog/$(SRAM).v

# eco1_bench_run LABEL,SOURCE_COPY
# The run test=reset_core of the top's bench, with the RTL and bench of a
# patched copy
eco1_bench_run = mkdir -p $(eco1_bench_dir)/$(1); \
	python3 -c 'import json, sys; d = json.load(open("designs/daq_top.json")); \
	    [print(sys.argv[1] + "/" + name) for name in d["files"]]; [print(name) for name in sys.argv[2:]]; \
	    [print(sys.argv[1] + "/" + name) for name in d["bench"]["files"]]' $(2) $(eco1_bench_models) \
	    > $(eco1_bench_dir)/$(1)/files.f; \
	$(UNIT_SIM) $(eco1_bench_dir)/$(1)/files.f daq_top_tb 1 -nospecify +test=reset_core +period_ns=6.237525 \
	    > $(eco1_bench_dir)/$(1)/sim.log 2>&1; \
	status=$$?

# Release 1.1's RTL must fail on a wrong payload after a lone core reset,
# and release 1.2's must pass
check-eco1-bench: $(ECO1)/src/applied.txt $(ECO1)/src_release11/applied.txt
	@failed=0; \
	$(call eco1_bench_run,release11,$(ECO1)/src_release11); \
	first=$$(grep -m1 'first wrong entry after a core reset' $(eco1_bench_dir)/release11/sim.log | sed 's/.*reset: //'); \
	if [ $$status -ne 0 ] && [ -n "$$first" ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	printf '%-44s %-58s %s\n' "release 1.1 RTL, test=reset_core" "fails, exit status $$status" $$verdict; \
	echo "  first wrong entry: $$first"; \
	$(call eco1_bench_run,release12,$(ECO1)/src); \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(eco1_bench_dir)/release12/sim.log)" = "BENCH PASS" ]; then verdict=PASS; \
	else verdict=FAIL; failed=1; tail -5 $(eco1_bench_dir)/release12/sim.log; fi; \
	printf '%-44s %-58s %s\n' "release 1.2 RTL, test=reset_core" "passes, exit status $$status" $$verdict; \
	exit $$failed
