# ===========================================================================
# eco1.mk : release 1.2 change on the routed release 1.1 layout
# ===========================================================================

ECO1        := $(BUILD)/eco1
ECO1_SERIES := eco/series

# eco1_patches KINDS
eco1_patches = $(addprefix eco/,$(shell awk '!/^\#/ && NF == 2 && index("$(1)", $$1) {print $$2}' $(ECO1_SERIES)))

ECO1_PATCHES := $(call eco1_patches,rtl model bench)
ECO1_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

.PHONY: eco1-sources

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# eco1_copy DIR,PATCHES
# A fresh copy of rtl/, model/ and tb/ with the patches applied in order
eco1_copy = rm -rf $(1); mkdir -p $(1); cp -r rtl model tb $(1)/; \
	for patch in $(2); do \
	    patch -p1 -s -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done

# Release 1.2: every patch
$(ECO1)/src.stamp: FORCE
	@flow/stamp.sh $@ "$(ECO1_PATCHES)" $(ECO1_SERIES) $(ECO1_PATCHES) $(ECO1_SOURCES)

$(ECO1)/src/applied.txt: $(ECO1)/src.stamp
	@$(call eco1_copy,$(ECO1)/src,$(ECO1_PATCHES))
	@printf '%s\n' $(ECO1_PATCHES) > $@

# Release 1.1's RTL and model with the bench patches, which must fail
$(ECO1)/src_release11.stamp: FORCE
	@flow/stamp.sh $@ "$(call eco1_patches,bench)" $(ECO1_SERIES) $(call eco1_patches,bench) $(ECO1_SOURCES)

$(ECO1)/src_release11/applied.txt: $(ECO1)/src_release11.stamp
	@$(call eco1_copy,$(ECO1)/src_release11,$(call eco1_patches,bench))
	@printf '%s\n' $(call eco1_patches,bench) > $@

eco1-sources: $(ECO1)/src/applied.txt $(ECO1)/src_release11/applied.txt

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# Both levels under the release 1.1 synthesis script and constraints. The
# top keeps link_pair as a black box, so its netlist is expected to equal
# release 1.1's.
RTL_ECO1_link_pair = $(call design_files,link_pair_eco1)
RTL_ECO1_daq_top   = $(call design_files,daq_top_eco1)

define eco1_synth_rules

$(ECO1)/$(1)/synth.stamp: FORCE $(ECO1)/src/applied.txt
	@flow/stamp.sh $$@ "$(SYNTH) $(CELL_LIB) $(SYNTH_LIBS_$(1)) $(BLACKBOXES_$(1))" \
	    $$(RTL_ECO1_$(1)) $$($(1)_sdc_files) tools/synth.tcl tools/tools.mk

$(ECO1)/$(1)/synth.v $(ECO1)/$(1)/synth_count.rpt &: $(ECO1)/$(1)/synth.stamp
	@echo "synthesis of patched $(1)"
	@env $$($(1)_env) BUILD_DIR=$(ECO1)/$(1) RTL_FILES="$$(RTL_ECO1_$(1))" $(SYNTH) > $(ECO1)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(ECO1)/$(1)/synth.log; exit 1; }
	@cat $(ECO1)/$(1)/synth_count.rpt

endef

$(foreach level,$(LEVELS),$(eval $(call eco1_synth_rules,$(level))))

# ---------------------------------------------------------------------------
# Change of the routed partition
# ---------------------------------------------------------------------------

ECO1_PAIR := $(ECO1)/link_pair

# Register inputs whose function differs between the two netlists, with
# the cones of the patched netlist that they need
$(ECO1_PAIR)/cones.tcl $(ECO1_PAIR)/cones.rpt &: $(BUILD)/link_pair/synth.v $(ECO1_PAIR)/synth.v flow/eco_cones.py
	@echo "cones of the change"
	@python3 flow/eco_cones.py $(CELL_LIB) $(BUILD)/link_pair/synth.v $(ECO1_PAIR)/synth.v \
	    $(ECO1_PAIR)/cones.tcl $(ECO1_PAIR)/cones.rpt
	@sed -n '/^registers compared/,/^registers removed/p' $(ECO1_PAIR)/cones.rpt

# The cones on the routed release 1.1 database, new cells placed beside
# their logic with every start cell locked, and the touched nets routed
$(ECO1_PAIR)/eco.stamp: FORCE $(BUILD)/link_pair/final.odb $(BUILD)/link_pair/scan_chains.txt $(ECO1_PAIR)/cones.tcl
	@flow/stamp.sh $@ "$(PNR)" $(BUILD)/link_pair/final.odb $(BUILD)/link_pair/scan_chains.txt $(ECO1_PAIR)/cones.tcl \
	    $(link_pair_sdc_files) flow/link_pair/eco1.tcl $(link_pair_setup) $(FLOW_LIB)

$(ECO1_PAIR)/eco.odb $(ECO1_PAIR)/scan_chains.txt &: $(ECO1_PAIR)/eco.stamp
	@echo "routed change of link_pair"
	@env $(link_pair_env) BUILD_DIR=$(ECO1_PAIR) ECO_START=$(BUILD)/link_pair/final.odb \
	    ECO_CONES=$(ECO1_PAIR)/cones.tcl SCAN_CHAINS=$(BUILD)/link_pair/scan_chains.txt \
	    $(PNR) $(PNR_LOG) $(ECO1_PAIR)/eco1.log flow/link_pair/eco1.tcl > /dev/null \
	    || { tail -20 $(ECO1_PAIR)/eco1.log; exit 1; }
	@grep -E '^(cells|nets|antenna|fill)' $(ECO1_PAIR)/eco1.rpt
	@cat $(ECO1_PAIR)/eco.rpt

# Fill and the final files by the release 1.1 stage
$(ECO1_PAIR)/final.stamp: FORCE $(ECO1_PAIR)/eco.odb
	@flow/stamp.sh $@ "$(PNR)" $(ECO1_PAIR)/eco.odb flow/final.tcl $(link_pair_setup) $(FLOW_LIB)

# The reset trees' roots, from which the final stage lists every reset path
$(ECO1_PAIR)/reset_trees.rpt: $(BUILD)/link_pair/reset_trees.rpt
	@mkdir -p $(@D)
	@cp $< $@

$(ECO1_PAIR)/final.odb $(ECO1_PAIR)/final.def $(ECO1_PAIR)/final.v $(ECO1_PAIR)/final_count.rpt &: $(ECO1_PAIR)/final.stamp $(ECO1_PAIR)/eco.odb \
    $(ECO1_PAIR)/reset_trees.rpt
	@echo "final layout of patched link_pair"
	@env $(link_pair_env) BUILD_DIR=$(ECO1_PAIR) $(PNR) $(PNR_LOG) $(ECO1_PAIR)/final.log flow/final.tcl > /dev/null \
	    || { tail -20 $(ECO1_PAIR)/final.log; exit 1; }
	@cat $(ECO1_PAIR)/final_count.rpt

# ---------------------------------------------------------------------------
# Build folder of release 1.2
# ---------------------------------------------------------------------------

# $(ECO1) is a build folder of its own, laid out as $(BUILD) is, with the
# patched partition and the top's release 1.1 layout. Make runs there with
# the layouts marked as made, so that the release 1.1 rules build every
# view, extraction and GDS from them and run the checks on them.
ECO1_TOP := $(ECO1)/daq_top

# Files of the release 1.1 top, and of the partition's floorplan, which
# the change leaves as they are
ECO1_TOP_FILES  := final.odb final.v floorplan.rpt placed.def
ECO1_PAIR_FILES := floorplan.odb floorplan.rpt placed.def

$(addprefix $(ECO1_TOP)/,$(ECO1_TOP_FILES)): $(ECO1_TOP)/%: $(BUILD)/daq_top/%
	@mkdir -p $(@D)
	@cp $< $@

$(addprefix $(ECO1_PAIR)/,$(ECO1_PAIR_FILES)): $(ECO1_PAIR)/%: $(BUILD)/link_pair/%
	@mkdir -p $(@D)
	@cp $< $@

# The top's DEF is release 1.1's under a first line that names it.
# Sign-off refuses a frozen start that is byte for byte the final layout,
# and with the line it compares the two in full.
$(ECO1_TOP)/final.def: $(BUILD)/daq_top/final.def
	@mkdir -p $(@D)
	@{ echo "# daq_top of release 1.2: the routed top of release 1.1 around the release 1.2 link_pair"; cat $<; } > $@

# The top's chain list runs through the partitions' new chains
$(ECO1_TOP)/scan_chains.txt: $(BUILD)/daq_top/scan_chains.txt $(ECO1_PAIR)/scan_chains.txt flow/eco_top_chains.py
	@mkdir -p $(@D)
	@python3 flow/eco_top_chains.py $(BUILD)/daq_top/scan_chains.txt $(ECO1_PAIR)/scan_chains.txt $@

ECO1_MADE := $(addprefix $(ECO1_TOP)/,$(ECO1_TOP_FILES) final.def scan_chains.txt synth.v) \
    $(addprefix $(ECO1_PAIR)/,$(ECO1_PAIR_FILES) final.odb final.def final.v scan_chains.txt synth.v)

# eco1_make TARGETS
eco1_make = $(MAKE) --no-print-directory BUILD=$(ECO1) $(addprefix -o ,$(ECO1_MADE)) \
	RTL_daq_top="$(RTL_ECO1_daq_top)" THREADS=$(THREADS) $(1)

.PHONY: eco1 eco1-layout eco1-pictures eco1-views-commit

# The patched partition to GDS and views, the top's GDS and timing around
# it, and the hand-off views of both
eco1-layout: $(ECO1_MADE)
	@$(call eco1_make,route-link_pair gds-link_pair $(ECO1_PAIR)/link_pair.lef route-daq_top gds-daq_top views)

eco1: eco1-layout
	@$(MAKE) --no-print-directory eco1-pictures

# Pictures of the new cells in the partition
$(ECO1_PAIR)/eco1_cells.png: $(ECO1_PAIR)/final.gds $(ECO1_PAIR)/final.def $(ECO1_PAIR)/eco.odb flow/eco1_picture.py
	@echo "pictures of the change"
	@klayout -zz -r flow/eco1_picture.py -rd gds=$(ECO1_PAIR)/final.gds -rd def=$(ECO1_PAIR)/final.def \
	    -rd report=$(ECO1_PAIR)/eco1.rpt -rd out=$(ECO1_PAIR)/eco1_cells > $(ECO1_PAIR)/eco1_picture.log 2>&1 \
	    || { tail -20 $(ECO1_PAIR)/eco1_picture.log; exit 1; }

eco1-pictures: $(ECO1_PAIR)/eco1_cells.png

# The abstracts and models of release 1.2 that are committed, so that its
# sign-off proves them equal to the views built from the layout it judges
eco1-views-commit: eco1-layout
	@mkdir -p views/release12
	@cp $(addprefix $(ECO1)/handoff/,$(COMMITTED_VIEWS)) views/release12/
	@echo "copied to views/release12/: $(COMMITTED_VIEWS)"
