# ===========================================================================
# hold.mk : hold-repair cells of the top by class
# ===========================================================================

.PHONY: measure-hold measure-hold-bad

# The top's build folder, and where the tables go
HOLD_BUILD ?= $(BUILD)/daq_top
HOLD_OUT   ?= $(BUILD)/measure

# Names that the repair gives its cells, and the margin that it aims for
HOLD_CELLS  := ^hold[0-9]+$$
HOLD_MARGIN := 0.10

# Stages whose databases date each cell, in flow order
HOLD_STAGES := clock global_route eco_shift eco_flow eco

# Modes timed at each corner: the repair's own constraints and sign-off's
HOLD_MODES   := flow full half shift
HOLD_CORNERS := slow fast

hold_env = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_daq_top)" HOLD_CELLS='$(HOLD_CELLS)'

# hold_timing MODE CORNER
define hold_timing
	@env $(hold_env) STEP=timing LAYOUT=$(HOLD_BUILD)/final.odb CELL_LIB=$(CELL_LIB_$(2)) \
	    MACRO_LIBS="$(MACRO_LIBS_daq_top_$(2))" MODE_SDC=constraints/daq_top/$(1).sdc \
	    SPEF=$(HOLD_BUILD)/final_timing_$(2).spef PATHS_WITH=$(HOLD_OUT)/paths_$(1)_$(2).json \
	    PATHS_WITHOUT=$(HOLD_OUT)/paths_$(1)_$(2)_without.json \
	    $(PNR) $(PNR_LOG) $(HOLD_OUT)/timing_$(1)_$(2).log analysis/hold_repair.tcl > /dev/null \
	    || { tail -5 $(HOLD_OUT)/timing_$(1)_$(2).log; exit 1; }

endef

measure-hold:
	@test -f $(HOLD_BUILD)/final.odb || { echo "measure-hold: no layout $(HOLD_BUILD)/final.odb"; exit 1; }
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/cells_*.txt $(HOLD_OUT)/paths_*.json $(HOLD_OUT)/hold_*.csv $(HOLD_OUT)/hold_classes.rst
	@for stage in $(HOLD_STAGES) final; do \
	    if [ -f $(HOLD_BUILD)/$$stage.odb ]; then \
	        env $(hold_env) STEP=cells LAYOUT=$(HOLD_BUILD)/$$stage.odb CELL_LIST=$(HOLD_OUT)/cells_$$stage.txt \
	            $(PNR) $(PNR_LOG) $(HOLD_OUT)/cells_$$stage.log analysis/hold_repair.tcl > /dev/null \
	            || { tail -5 $(HOLD_OUT)/cells_$$stage.log; exit 1; }; \
	    fi; \
	done
	$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(call hold_timing,$(mode),$(corner))))
	@python3 analysis/hold_classes.py --final-cells $(HOLD_OUT)/cells_final.txt \
	    --stage-cells $$(for stage in $(HOLD_STAGES); do ls $(HOLD_OUT)/cells_$$stage.txt 2> /dev/null; done) \
	    --paths $(HOLD_OUT) --layout $(HOLD_BUILD) --margin $(HOLD_MARGIN) --out $(HOLD_OUT)

# A timing report cut short must stop the classes, not shrink them
measure-hold-bad:
	@test -f $(HOLD_OUT)/paths_flow_fast.json || { echo "measure-hold-bad: run measure-hold first"; exit 1; }
	@rm -rf $(HOLD_OUT)/bad && mkdir -p $(HOLD_OUT)/bad
	@cp $(HOLD_OUT)/paths_*.json $(HOLD_OUT)/bad/
	@head -c 100000 $(HOLD_OUT)/paths_flow_fast.json > $(HOLD_OUT)/bad/paths_flow_fast.json
	@python3 analysis/hold_classes.py --final-cells $(HOLD_OUT)/cells_final.txt --paths $(HOLD_OUT)/bad \
	    --layout $(HOLD_BUILD) --margin $(HOLD_MARGIN) --out $(HOLD_OUT)/bad; \
	status=$$?; \
	if [ $$status -ne 0 ] && [ ! -f $(HOLD_OUT)/bad/hold_classes.csv ]; then \
	    echo "measure-hold-bad: the cut report was refused"; \
	else \
	    echo "measure-hold-bad: expected a failure, the classes ended with status $$status"; exit 1; \
	fi
