# ===========================================================================
# Makefile : implementation flow of link_pair and daq_top
# ===========================================================================

include tools/tools.mk

SHELL  := /bin/sh
BUILD  ?= build
LEVELS := link_pair daq_top

.DELETE_ON_ERROR:
.PHONY: FORCE ci ci-flow count $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level))

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

PDK_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

TECH_LEF     := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF     := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB     := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

SRAM         := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LEF     := $(PDK_REF)/sg13g2_sram/lef/$(SRAM).lef
SRAM_LIB     := $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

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
MACRO_LIBS_link_pair := $(SRAM_LIB)

# The top sees link_pair as a black box in synthesis and as its placed views
# in layout
RTL_daq_top          = $(call design_files,daq_top)
BLACKBOXES_daq_top   := link_pair
SYNTH_LEFS_daq_top   := $(SRAM_LEF)
SYNTH_LIBS_daq_top   := $(SRAM_LIB)
MACRO_LEFS_daq_top   := $(SRAM_LEF) $(BUILD)/link_pair/link_pair.lef
MACRO_LIBS_daq_top   := $(SRAM_LIB) $(BUILD)/link_pair/link_pair_slow.lib

SDC_DIRS             := /opt/signoff
FLOW_LIB             := $(wildcard flow/lib/*.tcl)

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------

# Every stage has a stamp of its inputs' contents (flow/stamp.sh) and runs
# again only when that stamp changes.
define level_rules

$(1)_dir        := $(BUILD)/$(1)
$(1)_sdc        := constraints/$(1)/flow.sdc
$(1)_full_sdc   := constraints/$(1)/full.sdc
$(1)_sdc_files   = $$(wildcard constraints/$(1)/*.tcl) $$($(1)_sdc)
$(1)_setup      := flow/$(1)/setup.tcl

$(1)_env = DESIGN=$(1) BUILD_DIR=$$($(1)_dir) THREADS=$(THREADS) \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(CELL_LIB) \
    SYNTH_MACRO_LEFS="$(SYNTH_LEFS_$(1))" SYNTH_MACRO_LIBS="$(SYNTH_LIBS_$(1))" \
    MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
    RTL_FILES="$$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
    SDC_FILE=$$($(1)_sdc) SDC_DIRS="$(SDC_DIRS)" REPORT_SDC=$$($(1)_full_sdc) \
    VIEW_SDC=constraints/$(1)/view.sdc \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM)

synth-$(1): $$($(1)_dir)/synth.v
floorplan-$(1): $$($(1)_dir)/floorplan.odb
place-$(1): $$($(1)_dir)/placed.odb $$($(1)_dir)/timing.rpt $$($(1)_dir)/placed.png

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
$$($(1)_dir)/floorplan.stamp: FORCE $$($(1)_dir)/synth.v $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/synth.v $$($(1)_dir)/kept_cells.txt $$($(1)_sdc_files) \
	    flow/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_setup) $(FLOW_LIB) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))

$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/floorplan.stamp $$($(1)_dir)/synth.v
	@echo "floorplan of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/floorplan.log flow/floorplan.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/floorplan.log; exit 1; }
	@cat $$($(1)_dir)/floorplan.rpt
	@if [ -f $$($(1)_dir)/band_tracks.rpt ]; then cat $$($(1)_dir)/band_tracks.rpt; fi

# Global placement
$$($(1)_dir)/global_place.stamp: FORCE $$($(1)_dir)/floorplan.odb
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/floorplan.odb $$($(1)_sdc_files) \
	    flow/global_place.tcl $$($(1)_setup) $(FLOW_LIB)

$$($(1)_dir)/global_place.odb: $$($(1)_dir)/global_place.stamp $$($(1)_dir)/floorplan.odb
	@echo "global placement of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/global_place.log flow/global_place.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/global_place.log; exit 1; }

# Detailed placement
$$($(1)_dir)/placed.stamp: FORCE $$($(1)_dir)/global_place.odb
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/global_place.odb $$($(1)_sdc_files) \
	    flow/detail_place.tcl $$($(1)_setup) $(FLOW_LIB)

$$($(1)_dir)/placed.odb $$($(1)_dir)/placed.def $$($(1)_dir)/placed_count.rpt &: $$($(1)_dir)/placed.stamp $$($(1)_dir)/global_place.odb
	@echo "detailed placement of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/detail_place.log flow/detail_place.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/detail_place.log; exit 1; }
	@cat $$($(1)_dir)/placed_count.rpt

# Timing in mode full
$$($(1)_dir)/timing.stamp: FORCE $$($(1)_dir)/placed.odb
	@flow/stamp.sh $$@ "$(PNR)" $$($(1)_dir)/placed.odb $$(wildcard constraints/$(1)/*) \
	    flow/timing.tcl $(FLOW_LIB)

$$($(1)_dir)/timing.rpt: $$($(1)_dir)/timing.stamp $$($(1)_dir)/placed.odb
	@echo "timing of $(1)"
	@env $$($(1)_env) $(PNR) $(PNR_LOG) $$($(1)_dir)/timing.log flow/timing.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/timing.log; exit 1; }
	@sed -n '/^clock/,/^$$$$/p' $$@

# Picture
$$($(1)_dir)/picture.stamp: FORCE $$($(1)_dir)/placed.def
	@flow/stamp.sh $$@ "openroad" $$($(1)_dir)/placed.def flow/picture.tcl

$$($(1)_dir)/placed.png: $$($(1)_dir)/picture.stamp $$($(1)_dir)/placed.def
	@echo "picture of $(1)"
	@env $$($(1)_env) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit \
	    -log $$($(1)_dir)/picture.log flow/picture.tcl > /dev/null \
	    || { tail -20 $$($(1)_dir)/picture.log; exit 1; }

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------

$(BUILD)/link_pair/abstract.stamp: FORCE $(BUILD)/link_pair/placed.odb
	@flow/stamp.sh $@ "$(PNR)" $(BUILD)/link_pair/placed.odb $(wildcard constraints/link_pair/*) \
	    flow/abstract.tcl $(FLOW_LIB)

$(BUILD)/link_pair/link_pair.lef $(BUILD)/link_pair/link_pair_slow.lib &: $(BUILD)/link_pair/abstract.stamp $(BUILD)/link_pair/placed.odb
	@echo "views of link_pair"
	@env $(link_pair_env) $(PNR) $(PNR_LOG) $(BUILD)/link_pair/abstract.log flow/abstract.tcl > /dev/null \
	    || { tail -20 $(BUILD)/link_pair/abstract.log; exit 1; }

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Partition through global placement only
ci-flow: $(BUILD)/link_pair/global_place.odb

ci: ci-flow

count: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth_count.rpt $(BUILD)/$(level)/placed_count.rpt)
	@for level in $(LEVELS); do \
	    for stage in synth placed; do \
	        echo "$$level $$stage"; cat $(BUILD)/$$level/$${stage}_count.rpt; echo; \
	    done; \
	done

FORCE:
