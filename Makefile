# ===========================================================================
# Makefile : implementation flow of link_pair and daq_top
# ===========================================================================

include tools/tools.mk

SHELL  := /bin/sh
BUILD  ?= build
LEVELS := link_pair daq_top

.DELETE_ON_ERROR:
.PHONY: FORCE bench-sources ci ci-flow count views signoff $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) clock-$(level) route-$(level) gds-$(level))

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

PDK_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PDK_TECH     ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

CORNERS      := slow typ fast

TECH_LEF     := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF     := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_GDS     := $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
CELL_LIB_slow := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ  := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB     := $(CELL_LIB_slow)

SRAM         := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LEF     := $(PDK_REF)/sg13g2_sram/lef/$(SRAM).lef
SRAM_GDS     := $(PDK_REF)/sg13g2_sram/gds/$(SRAM).gds
SRAM_LIB_slow := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_typ  := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_fast := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_LIB     := $(SRAM_LIB_slow)

# Cells that the SRAM's GDS names and the kit ships without layout
SRAM_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_.*

LAYER_MAP    := $(PDK_TECH)/klayout/tech/sg13g2.map
KLAYOUT_TECH := $(PDK_TECH)/klayout/tech/sg13g2.lyt
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

# Sign-off extracts once and scales capacitance by corner. The flow's rules
# for each corner carry the same factor.
RCX_SCALE_slow := 1.12
RCX_SCALE_typ  := 1.0
RCX_SCALE_fast := 0.88
RCX_FILES      := $(foreach corner,$(CORNERS),$(BUILD)/rcx/rcx_$(corner).rules)

$(BUILD)/rcx/rcx_%.rules: $(RCX_RULES) flow/scale_rcx.py
	@mkdir -p $(@D)
	@python3 flow/scale_rcx.py $(RCX_RULES) $(RCX_SCALE_$*) $@ > /dev/null

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# Sources as the design description lists them, else every RTL file with
# the packages first
rtl_packages := rtl/daq_pkg.sv $(filter-out rtl/daq_pkg.sv,$(wildcard rtl/*_pkg.sv))
design_files  = $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null),$(rtl_packages) $(filter-out $(rtl_packages),$(wildcard rtl/*.sv)))

RTL_link_pair        = $(call design_files,link_pair)
BLACKBOXES_link_pair :=
SYNTH_LEFS_link_pair := $(SRAM_LEF)
SYNTH_LIBS_link_pair := $(SRAM_LIB)
MACRO_LEFS_link_pair := $(SRAM_LEF)
MACRO_GDS_link_pair  := $(SRAM_GDS)
$(foreach corner,$(CORNERS),$(eval MACRO_LIBS_link_pair_$(corner) := $(SRAM_LIB_$(corner))))

# The top sees link_pair as a black box in synthesis and as the routed
# partition's views in layout
RTL_daq_top          = $(call design_files,daq_top)
BLACKBOXES_daq_top   := link_pair
SYNTH_LEFS_daq_top   := $(SRAM_LEF)
SYNTH_LIBS_daq_top   := $(SRAM_LIB)
MACRO_LEFS_daq_top   := $(SRAM_LEF) $(BUILD)/link_pair/link_pair.lef
MACRO_GDS_daq_top    := $(SRAM_GDS)
$(foreach corner,$(CORNERS),$(eval MACRO_LIBS_daq_top_$(corner) := $(SRAM_LIB_$(corner)) $(BUILD)/link_pair/link_pair_$(corner).lib))

PARTITION_VIEWS      := $(BUILD)/link_pair/link_pair.lef $(foreach corner,$(CORNERS),$(BUILD)/link_pair/link_pair_$(corner).lib)

# The top stitches its chains on through the partitions' chains
STITCH_INPUTS_daq_top := $(BUILD)/link_pair/scan_chains.txt

SDC_DIRS             := /opt/signoff
FLOW_LIB             := $(wildcard flow/lib/*.tcl)

# Checks of the project's own that make signoff runs after sign-off
OWN_CHECKS            = $(OWN_CHECKS_LIST) check-scan-link_pair check-scan-daq_top check-views

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------

# Every stage has a stamp of its inputs' contents (flow/stamp.sh) and runs
# again only when that stamp changes. A layout stage starts from the saved
# database of the stage before it. The partition's delivered clocks come
# from the routed top and serve its sign-off alone, so no layout stage or
# view reads them, and the top's layout does not feed back into its own
# inputs.
define level_rules

$(1)_dir        := $(BUILD)/$(1)
$(1)_sdc        := constraints/$(1)/flow.sdc
$(1)_full_sdc   := constraints/$(1)/full.sdc
$(1)_sdc_files   = $$(filter-out %/delivered_clocks.tcl,$$(wildcard constraints/$(1)/*.tcl)) $$($(1)_sdc)
$(1)_setup      := flow/$(1)/setup.tcl
$(1)_libs       := $(foreach corner,$(CORNERS),$(MACRO_LIBS_$(1)_$(corner)))

$(1)_env = DESIGN=$(1) BUILD_DIR=$$($(1)_dir) THREADS=$(THREADS) \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(CELL_LIB) \
    $(foreach corner,$(CORNERS),CELL_LIB_$(corner)=$(CELL_LIB_$(corner)) MACRO_LIBS_$(corner)="$(MACRO_LIBS_$(1)_$(corner))") \
    SYNTH_MACRO_LEFS="$(SYNTH_LEFS_$(1))" SYNTH_MACRO_LIBS="$(SYNTH_LIBS_$(1))" \
    MACRO_LEFS="$(MACRO_LEFS_$(1))" \
    RTL_FILES="$$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
    SDC_FILE=$$($(1)_sdc) SDC_DIRS="$(SDC_DIRS)" REPORT_SDC=$$($(1)_full_sdc) \
    MODE_SDCS="$$(wildcard constraints/$(1)/full.sdc constraints/$(1)/half.sdc constraints/$(1)/shift.sdc)" \
    VIEW_SDC=constraints/$(1)/view.sdc RCX_RULES=$(RCX_RULES) ROUTED_REPAIR=$(ROUTED_REPAIR) \
    $(foreach corner,$(CORNERS),RCX_RULES_$(corner)=$(BUILD)/rcx/rcx_$(corner).rules) RCX_SCALE_slow=$(RCX_SCALE_slow) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM)

synth-$(1): $$($(1)_dir)/synth.v
floorplan-$(1): $$($(1)_dir)/floorplan.odb
place-$(1): $$($(1)_dir)/placed.odb $$($(1)_dir)/timing.rpt $$($(1)_dir)/placed.png $$($(1)_dir)/spares.png
clock-$(1): $$($(1)_dir)/clock.odb
route-$(1): $$($(1)_dir)/final.odb $$($(1)_dir)/final_timing.rpt $$($(1)_dir)/final.png $$($(1)_dir)/gates.png
gds-$(1): $$($(1)_dir)/final.gds

# Synthesis
$$($(1)_dir)/synth.stamp: FORCE
	@flow/stamp.sh $$@ "$(SYNTH) $(CELL_LIB) $(SYNTH_LIBS_$(1)) $(BLACKBOXES_$(1))" \
	    $$(RTL_$(1)) $$($(1)_sdc_files) tools/synth.tcl tools/tools.mk

$$($(1)_dir)/synth.v $$($(1)_dir)/synth_count.rpt $$($(1)_dir)/kept_cells.txt &: $$($(1)_dir)/synth.stamp
	@echo "synthesis of $(1)"
	@env $$($(1)_env) $(SYNTH) > $$($(1)_dir)/synth.log 2>&1 \
	    || { tail -20 $$($(1)_dir)/synth.log; exit 1; }
	@cat $$($(1)_dir)/synth_count.rpt

# Floorplan
$$($(1)_dir)/floorplan.stamp: FORCE $$($(1)_dir)/synth.v $(MACRO_LEFS_$(1)) $$($(1)_libs)
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/synth.v $$($(1)_dir)/kept_cells.txt $$($(1)_sdc_files) \
	    flow/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_setup) $(FLOW_LIB) $(MACRO_LEFS_$(1)) $$($(1)_libs)

$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/floorplan.stamp $$($(1)_dir)/synth.v
	@echo "floorplan of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/floorplan.log flow/floorplan.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/floorplan.log; exit 1; }
	@cat $$($(1)_dir)/floorplan.rpt
	@if [ -f $$($(1)_dir)/band_tracks.rpt ]; then cat $$($(1)_dir)/band_tracks.rpt; fi

# Global placement and scan stitching
$$($(1)_dir)/global_place.stamp: FORCE $$($(1)_dir)/floorplan.odb $(STITCH_INPUTS_$(1))
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/floorplan.odb $$($(1)_sdc_files) \
	    flow/global_place.tcl $$($(1)_setup) $(FLOW_LIB) $(STITCH_INPUTS_$(1))

$$($(1)_dir)/global_place.odb $$($(1)_dir)/scan_chains.txt &: $$($(1)_dir)/global_place.stamp $$($(1)_dir)/floorplan.odb
	@echo "global placement of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/global_place.log flow/global_place.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/global_place.log; exit 1; }
	@grep '^chain' $$($(1)_dir)/scan_chains.txt

# Detailed placement
$$($(1)_dir)/placed.stamp: FORCE $$($(1)_dir)/global_place.odb
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/global_place.odb $$($(1)_sdc_files) \
	    flow/detail_place.tcl $$($(1)_setup) $(FLOW_LIB)

$$($(1)_dir)/placed.odb $$($(1)_dir)/placed.def $$($(1)_dir)/placed_count.rpt $$($(1)_dir)/spares.rpt &: $$($(1)_dir)/placed.stamp $$($(1)_dir)/global_place.odb
	@echo "detailed placement of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/detail_place.log flow/detail_place.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/detail_place.log; exit 1; }
	@cat $$($(1)_dir)/placed_count.rpt
	@cat $$($(1)_dir)/spares.rpt

# Timing in mode full
$$($(1)_dir)/timing.stamp: FORCE $$($(1)_dir)/placed.odb
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/placed.odb $$($(1)_sdc_files) \
	    flow/timing.tcl $(FLOW_LIB)

$$($(1)_dir)/timing.rpt: $$($(1)_dir)/timing.stamp $$($(1)_dir)/placed.odb
	@echo "timing of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/timing.log flow/timing.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/timing.log; exit 1; }
	@sed -n '/^clock/,/^$$$$/p' $$@

# Clock trees
$$($(1)_dir)/clock.stamp: FORCE $$($(1)_dir)/placed.odb
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/placed.odb $$($(1)_sdc_files) \
	    flow/clock.tcl flow/$(1)/clock.tcl $$($(1)_setup) $(FLOW_LIB)

$$($(1)_dir)/clock.odb $$($(1)_dir)/clock_latency.rpt &: $$($(1)_dir)/clock.stamp $$($(1)_dir)/placed.odb
	@echo "clock trees of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/clock.log flow/clock.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/clock.log; exit 1; }
	@cat $$($(1)_dir)/clock_latency.rpt

# Global route, repair at both corners and antennas
$$($(1)_dir)/global_route.stamp: FORCE $$($(1)_dir)/clock.odb
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/clock.odb $$($(1)_sdc_files) \
	    flow/global_route.tcl $$($(1)_setup) $(FLOW_LIB)

$$($(1)_dir)/global_route.odb $$($(1)_dir)/global_route_timing.rpt &: $$($(1)_dir)/global_route.stamp $$($(1)_dir)/clock.odb
	@echo "global route of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/global_route.log flow/global_route.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/global_route.log; exit 1; }
	@cat $$($(1)_dir)/global_route.rpt
	@sed -n '/^clock/,/^$$$$/p' $$($(1)_dir)/global_route_timing.rpt

# Detailed route
$$($(1)_dir)/route.stamp: FORCE $$($(1)_dir)/global_route.odb
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/global_route.odb flow/detail_route.tcl $$($(1)_setup) $(FLOW_LIB)

$$($(1)_dir)/route.odb: $$($(1)_dir)/route.stamp $$($(1)_dir)/global_route.odb
	@echo "detailed route of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/route.log flow/detail_route.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/route.log; exit 1; }
	@cat $$($(1)_dir)/route.rpt

# Changes to the routed database
$(1)_eco_prepare  := $$(wildcard flow/$(1)/eco_prepare.tcl)
$(1)_eco_transfer := $$(wildcard flow/$(1)/eco_transfer.tcl)

$$($(1)_dir)/eco.stamp: FORCE $$($(1)_dir)/route.odb $(RCX_FILES)
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/route.odb $$($(1)_sdc_files) $$(wildcard constraints/$(1)/shift*.sdc) \
	    flow/eco.tcl flow/$(1)/eco.tcl $$($(1)_eco_prepare) $$($(1)_eco_transfer) $$($(1)_setup) $(FLOW_LIB) \
	    $(ROUTED_REPAIR) $(RCX_FILES)

# The level's own changes first, where it has any. Then one repair pass
# under the constraints of scan shift, whose ports keep no hold margin, and
# one under the flow's. In the other order the shift pass rebuffered a
# partition's core reset tree and left its recovery check 0.12 ns short.
# A level with transfers between its clock ports pads their hold last.
$$($(1)_dir)/eco.odb: $$($(1)_dir)/eco.stamp $$($(1)_dir)/route.odb
	@echo "routed changes of $(1)"
	@from=route; \
	if [ -n "$$($(1)_eco_prepare)" ]; then \
	    env $$($(1)_env) ECO_STEP=prepare ECO_SDC=$$($(1)_sdc) ECO_FROM=route ECO_TO=eco_prepare \
	        $(PNR) $(PNR_LOG) $$($(1)_dir)/eco_prepare.log flow/eco.tcl > /dev/null \
	        || { tail -20 $$($(1)_dir)/eco_prepare.log; exit 1; }; \
	    from=eco_prepare; \
	fi; \
	env $$($(1)_env) ECO_STEP=repair ECO_SDC=$$(or $$(wildcard constraints/$(1)/shift_repair.sdc),constraints/$(1)/shift.sdc) ECO_FROM=$$$$from ECO_TO=eco_shift \
	    $(PNR) $(PNR_LOG) $$($(1)_dir)/eco_shift.log flow/eco.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/eco_shift.log; exit 1; }
	@env $$($(1)_env) ECO_STEP=repair ECO_SDC=$$($(1)_sdc) ECO_FROM=eco_shift ECO_TO=$$(if $$($(1)_eco_transfer),eco_flow,eco) \
	    $(PNR) $(PNR_LOG) $$($(1)_dir)/eco_flow.log flow/eco.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/eco_flow.log; exit 1; }
	@if [ -n "$$($(1)_eco_transfer)" ]; then \
	    env $$($(1)_env) ECO_STEP=transfer ECO_SDC=$$($(1)_sdc) ECO_FROM=eco_flow ECO_TO=eco \
	        $(PNR) $(PNR_LOG) $$($(1)_dir)/eco_transfer.log flow/eco.tcl > /dev/null \
	        || { tail -20 $$($(1)_dir)/eco_transfer.log; exit 1; }; \
	    grep '^transfer endpoints' $$($(1)_dir)/eco_transfer.log; \
	fi
	@cat $$($(1)_dir)/eco.rpt

# Fill and final files
$$($(1)_dir)/final.stamp: FORCE $$($(1)_dir)/eco.odb
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/eco.odb flow/final.tcl $$($(1)_setup) $(FLOW_LIB)

$$($(1)_dir)/final.odb $$($(1)_dir)/final.def $$($(1)_dir)/final.v $$($(1)_dir)/final_count.rpt &: $$($(1)_dir)/final.stamp $$($(1)_dir)/eco.odb
	@echo "final layout of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/final.log flow/final.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/final.log; exit 1; }
	@cat $$($(1)_dir)/final_count.rpt

# Timing of the routed level, each mode at each corner on extracted wires
$$($(1)_dir)/final_timing.stamp: FORCE $$($(1)_dir)/final.odb $(RCX_FILES)
	@flow/stamp.sh $$@ "$(PNR) $(CORNERS)" $$($(1)_dir)/final.odb $$(wildcard constraints/$(1)/*) \
	    flow/final_timing.tcl $$($(1)_setup) $(FLOW_LIB) $$($(1)_libs) $(RCX_FILES)

$$($(1)_dir)/final_timing.rpt: $$($(1)_dir)/final_timing.stamp $$($(1)_dir)/final.odb
	@echo "routed timing of $(1)"
	@rm -f $$@ $$($(1)_dir)/final_reset_timing.rpt
	@for sdc in $$(wildcard constraints/$(1)/full.sdc constraints/$(1)/half.sdc constraints/$(1)/shift.sdc); do \
	    for corner in slow fast; do \
	        log=$$($(1)_dir)/final_timing_$$$$(basename $$$$sdc .sdc)_$$$$corner.log; \
	        env $$($(1)_env) CORNER=$$$$corner MODE_SDC=$$$$sdc $(PNR) $(PNR_LOG) $$$$log \
	            flow/final_timing.tcl > /dev/null || { tail -20 $$$$log; exit 1; }; \
	    done; \
	done
	@cat $$@ $$($(1)_dir)/final_reset_timing.rpt

# GDS of the level, with the partitions' own merged in at the top
$$($(1)_dir)/gds.stamp: FORCE $$($(1)_dir)/final.def $(GDS_PARTS_$(1))
	@flow/stamp.sh $$@ "$(PNR) $(KLAYOUT_TECH) $(LAYER_MAP) $(SRAM_EMPTY_CELLS)" $$($(1)_dir)/final.def \
	    $(STREAM) flow/merge_gds.py $(CELL_GDS) $(MACRO_GDS_$(1)) $(GDS_PARTS_$(1))

$$($(1)_dir)/final.gds: $$($(1)_dir)/gds.stamp $$($(1)_dir)/final.def
	@echo "GDS of $(1)"
	@env $$($(1)_env) KLAYOUT_TECH=$(KLAYOUT_TECH) LAYER_MAP=$(LAYER_MAP) \
	    CELL_GDS="$(CELL_GDS) $(MACRO_GDS_$(1))" GDS_PARTS="$(GDS_PARTS_$(1))" \
	    EMPTY_CELLS="$(SRAM_EMPTY_CELLS) $(foreach part,$(GDS_PARTS_$(1)),$(notdir $(patsubst %/,%,$(dir $(part)))))" \
	    $(STREAM_RUN) > $$($(1)_dir)/gds.log 2>&1 \
	    || { tail -20 $$($(1)_dir)/gds.log; exit 1; }
	@if [ -n "$(GDS_PARTS_$(1))" ]; then \
	    klayout -b -r flow/merge_gds.py -rd top=$$($(1)_dir)/final.gds \
	        -rd parts="$(GDS_PARTS_$(1))" >> $$($(1)_dir)/gds.log 2>&1 \
	        || { tail -20 $$($(1)_dir)/gds.log; exit 1; }; \
	fi
	@tail -2 $$($(1)_dir)/gds.log

# Pictures
$$($(1)_dir)/picture.stamp: FORCE $$($(1)_dir)/placed.def
	@flow/stamp.sh $$@ "openroad" $$($(1)_dir)/placed.def flow/picture.tcl

$$($(1)_dir)/placed.png: $$($(1)_dir)/picture.stamp $$($(1)_dir)/placed.def
	@echo "picture of $(1)"
	@env $$($(1)_env) PICTURE=placed WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit \
	    -log $$($(1)_dir)/picture.log flow/picture.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/picture.log; exit 1; }

$$($(1)_dir)/spares_picture.stamp: FORCE $$($(1)_dir)/placed.def
	@flow/stamp.sh $$@ "openroad" $$($(1)_dir)/placed.def flow/spares_picture.tcl

$$($(1)_dir)/spares.png: $$($(1)_dir)/spares_picture.stamp $$($(1)_dir)/placed.def
	@echo "picture of the spare cells of $(1)"
	@env $$($(1)_env) WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit \
	    -log $$($(1)_dir)/spares_picture.log flow/spares_picture.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/spares_picture.log; exit 1; }

$$($(1)_dir)/gates_picture.stamp: FORCE $$($(1)_dir)/final.def
	@flow/stamp.sh $$@ "openroad" $$($(1)_dir)/final.def flow/gates_picture.tcl

$$($(1)_dir)/gates.png: $$($(1)_dir)/gates_picture.stamp $$($(1)_dir)/final.def
	@echo "picture of the clock gates of $(1)"
	@env $$($(1)_env) WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit \
	    -log $$($(1)_dir)/gates_picture.log flow/gates_picture.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/gates_picture.log; exit 1; }

$$($(1)_dir)/final_picture.stamp: FORCE $$($(1)_dir)/final.def
	@flow/stamp.sh $$@ "openroad" $$($(1)_dir)/final.def flow/picture.tcl

$$($(1)_dir)/final.png: $$($(1)_dir)/final_picture.stamp $$($(1)_dir)/final.def
	@echo "picture of routed $(1)"
	@env $$($(1)_env) PICTURE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit \
	    -log $$($(1)_dir)/final_picture.log flow/picture.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/final_picture.log; exit 1; }

endef

# The top's GDS takes the partition's whole
GDS_PARTS_link_pair :=
GDS_PARTS_daq_top   := $(BUILD)/link_pair/final.gds

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------------------
# Bench sources
# ---------------------------------------------------------------------------

# The sign-off configurations run tb/ and model/ with the bench patches of
# eco/series applied in order, on copies under build/bench
BENCH_DIR     := $(BUILD)/bench
BENCH_PATCHES := $(addprefix eco/,$(shell awk '!/^\#/ && $$1 == "bench" {print $$2}' eco/series))

$(BENCH_DIR)/bench.stamp: FORCE
	@mkdir -p $(BENCH_DIR)
	@flow/stamp.sh $@ "$(BENCH_PATCHES)" eco/series $(BENCH_PATCHES) $(wildcard model/*.sv tb/*.sv)

$(BENCH_DIR)/applied.txt: $(BENCH_DIR)/bench.stamp
	@rm -rf $(BENCH_DIR)/model $(BENCH_DIR)/tb
	@cp -r model tb $(BENCH_DIR)/
	@for patch in $(BENCH_PATCHES); do \
	    patch -p1 -s -d $(BENCH_DIR) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(BENCH_PATCHES) > $@

bench-sources: $(BENCH_DIR)/applied.txt

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own, from the routed
# partition
$(BUILD)/link_pair/abstract.stamp: FORCE $(BUILD)/link_pair/final.odb $(RCX_FILES)
	@flow/stamp.sh $@ "$(PNR) $(CORNERS)" $(BUILD)/link_pair/final.odb $(link_pair_sdc_files) \
	    flow/abstract.tcl $(FLOW_LIB) $(link_pair_libs) $(RCX_FILES)

$(PARTITION_VIEWS) &: $(BUILD)/link_pair/abstract.stamp $(BUILD)/link_pair/final.odb
	@echo "views of link_pair"
	@for corner in $(CORNERS); do \
	    env $(link_pair_env) CORNER=$$corner $(PNR) $(PNR_LOG) $(BUILD)/link_pair/abstract_$$corner.log \
	        flow/abstract.tcl > /dev/null \
	        || { tail -20 $(BUILD)/link_pair/abstract_$$corner.log; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff
HANDOFF_MODES := full half shift
HANDOFF_GDS   := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)

# Files of views/release15/, copied from the hand-off by make views-commit
COMMITTED_VIEWS := daq_top.lef link_pair.lef \
    $(foreach corner,$(CORNERS),$(foreach mode,$(HANDOFF_MODES),daq_top_$(corner)_$(mode).lib)) \
    $(foreach corner,$(CORNERS),link_pair_$(corner).lib)

.PHONY: views-commit

$(HANDOFF)/views.stamp: FORCE $(BUILD)/link_pair/final.odb $(BUILD)/daq_top/final.odb $(PARTITION_VIEWS) $(HANDOFF_GDS) $(RCX_FILES)
	@mkdir -p $(HANDOFF)
	@flow/stamp.sh $@ "$(PNR) $(CORNERS) $(HANDOFF_MODES)" $(BUILD)/link_pair/final.odb $(BUILD)/daq_top/final.odb \
	    $(PARTITION_VIEWS) $(HANDOFF_GDS) $(wildcard constraints/link_pair/* constraints/daq_top/*) \
	    flow/handoff.tcl $(FLOW_LIB) checks/views_manifest.py $(RCX_FILES)

# handoff_session LEVEL,CORNER,MODE
handoff_session = log=$(HANDOFF)/logs/$(1)_$(2)_$(3).log; \
	env $($(1)_env) CORNER=$(2) MODE_SDC=constraints/$(1)/$(3).sdc HANDOFF=$(HANDOFF) \
	    $(PNR) $(PNR_LOG) $$log flow/handoff.tcl > /dev/null || { tail -20 $$log; exit 1; }

# Each corner's views in sessions of their own, one a mode, then the flow's
# constraints once
handoff_level = for corner in $(CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        $(call handoff_session,$(1),$${corner},$${mode}); \
	    done; \
	done; \
	$(call handoff_session,$(1),slow,flow)

# Every level's netlist, SPEF per corner, constraints per mode and GDS, the
# top's abstract and model per corner and mode, and the partition's own
# abstract and models, with a manifest of them
$(HANDOFF)/MANIFEST.txt: $(HANDOFF)/views.stamp
	@echo "hand-off views"
	@find $(HANDOFF) -type f ! -name views.stamp -delete
	@mkdir -p $(HANDOFF)/logs
	@$(call handoff_level,link_pair)
	@$(call handoff_level,daq_top)
	@for level in $(LEVELS); do cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; done
	@python3 checks/views_manifest.py $(HANDOFF) "$(CORNERS)" "$(HANDOFF_MODES)" "$(SRAM)" > $(HANDOFF)/logs/manifest.log 2>&1 \
	    || { cat $(HANDOFF)/logs/manifest.log; rm -f $@; exit 1; }
	@cat $@

views: $(HANDOFF)/MANIFEST.txt

# The abstracts and models that are committed, so that every whole sign-off
# proves them equal to the views built from the layout it judges
views-commit: $(HANDOFF)/MANIFEST.txt
	@mkdir -p views/release15
	@cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) views/release15/
	@echo "copied to views/release15/: $(COMMITTED_VIEWS)"

include checks/views.mk

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Partition through global placement only
ci-flow: $(BUILD)/link_pair/global_place.odb

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci-bench ci-bench-daq_top ci-bench-link_pair ci-early ci-layout

# The bench at both levels, with coverage and mutants drawn over the whole
# RTL at the top. The partition's bench is the top's.
ci-bench: ci-bench-daq_top ci-bench-link_pair

ci-bench-daq_top: bench-sources
	signoff run signoff/daq_top.toml --only lock,design,bench,coverage,mutants \
	    -j $(CI_BENCH_JOBS) --out $(SIGNOFF_OUT)/ci_daq_top

ci-bench-link_pair: bench-sources
	signoff run signoff/link_pair.toml --only lock,design,bench \
	    -j 1 --out $(SIGNOFF_OUT)/ci_link_pair

# Constraints and taps of each level: the placed partition, and the top's
# netlist against the partition's views
ci-early: $(BUILD)/link_pair/placed.def $(BUILD)/daq_top/synth.v $(PARTITION_VIEWS)
	signoff run signoff/link_pair.toml --early $(BUILD)/link_pair/placed.def \
	    --out $(SIGNOFF_OUT)/early_link_pair
	signoff run signoff/daq_top.toml --early $(BUILD)/daq_top/synth.v \
	    --out $(SIGNOFF_OUT)/early_daq_top

# The benches of both levels run beside the layout steps, which share no
# file with them. The top's mutant check is most of CI's time: its
# survivors are tried for equivalence for up to 15 minutes, after its
# mutants have run. Those runs take the cores that the layout leaves, and
# more jobs than the layout leaves them gain on the whole, since the layout
# steps end before the equivalence attempt does.
CI_BENCH_JOBS ?= 10

ci:
	@$(MAKE) --no-print-directory -k -j3 --output-sync=recurse ci-bench-daq_top ci-bench-link_pair ci-layout

ci-layout: bench-sources
	@$(MAKE) --no-print-directory ci-checks
	@$(MAKE) --no-print-directory ci-early

count: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth_count.rpt $(BUILD)/$(level)/placed_count.rpt)
	@for level in $(LEVELS); do \
	    for stage in synth placed; do \
	        echo "$$level $$stage"; cat $(BUILD)/$$level/$${stage}_count.rpt; echo; \
	    done; \
	done

# Both levels to GDS, the hand-off views, each sign-off whole, one after
# the other, and the project's own checks on the layout. Every step runs,
# whatever the ones before it gave. SIGNOFF_FLAGS passes --record or
# --release on.
SIGNOFF_FLAGS ?=

signoff: $(foreach level,$(LEVELS),route-$(level) gds-$(level)) views bench-sources
	@failed=""; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

FORCE:

include checks/checks.mk

include checks/scan.mk

include checks/gating.mk

include checks/clock_gates.mk
OWN_CHECKS_LIST += check-clock-gates

include checks/rate_switch.mk

include checks/rc.mk

include tb/unit/counters.mk
OWN_CHECKS_LIST += check-counters

include tb/unit/word_reset.mk
OWN_CHECKS_LIST += check-word-reset

include tb/unit/reset_decisions.mk
OWN_CHECKS_LIST += check-reset-decisions

# The lockstep check compares the ports of release 1.2's RTL with this one's
# in every bench run. It served the power changes of release 1.3, which left
# the ports as they were. The repairs after it change them where they act
# (a lock one block later after a restart, no stale entry valid), so it is
# no longer one of the own checks and reports those differences when run.
include checks/lockstep.mk

include analysis/regs.mk
include analysis/hold.mk
include analysis/power.mk
