# ===========================================================================
# views.mk : hand-off views of daq_top checked in a chip wrapper
# ===========================================================================

BUILD ?= build

.PHONY: check-views check-views-bad

views_check_dir := $(BUILD)/views_check
views_supply    := SUPPLY_LAYER=TopMetal1 CHIP_STRAP_LAYER=TopMetal2

# views_reference DIR,CORNER,MODE
# The routed top with the partition's views and the hand-off wires. The
# slow session of mode full also writes the layout's pins and straps.
views_reference = env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_daq_top)" \
	    CELL_LIB=$(CELL_LIB_$(2)) MACRO_LIBS="$(MACRO_LIBS_daq_top_$(2))" PLATFORM_DIR=$(PLATFORM_DIR) \
	    LAYOUT=$(BUILD)/daq_top/final.odb HANDOFF=$(HANDOFF) CORNER=$(2) MODE=$(3) $(views_supply) \
	    FIGURES=$(1)/reference_$(2)_$(3).txt $(if $(filter slow-full,$(2)-$(3)),LAYOUT_FIGURES=$(1)/layout.txt) \
	    $(PNR) $(PNR_LOG) $(1)/reference_$(2)_$(3).log checks/views_reference.tcl > /dev/null || failed=1

# views_chip DIR,CORNER,MODE,LEF,LIB
# The wrapper with the views, under the mode's hand-off constraints less
# what names the block's inside. The slow session of mode full also writes
# the abstract and joins the supply pins from the chip's straps.
views_chip = python3 checks/views_check.py sdc $(HANDOFF)/daq_top_$(3).sdc $(1)/reference_$(2)_$(3).txt \
	    $(1)/chip_$(2)_$(3).sdc || failed=1; \
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(CELL_LIB_$(2)) VIEW_LEF=$(4) VIEW_LIB=$(5) \
	    WRAPPER=$(1)/chip.v CHIP_SDC=$(1)/chip_$(2)_$(3).sdc $(views_supply) \
	    FIGURES=$(1)/chip_$(2)_$(3).txt $(if $(filter slow-full,$(2)-$(3)),ABSTRACT_FIGURES=$(1)/abstract.txt) \
	    $(PNR) $(PNR_LOG) $(1)/chip_$(2)_$(3).log checks/views_chip.tcl > /dev/null || failed=1

# views_compare DIR,CORNERS,MODES
views_compare = python3 checks/views_check.py compare $(1) "$(2)" "$(3)" --report $(1)/views.rpt \
	    --layout $(1)/layout.txt --abstract $(1)/abstract.txt || failed=1

# Every corner and mode, each side in a session of its own
check-views: $(HANDOFF)/MANIFEST.txt
	@rm -rf $(views_check_dir)
	@mkdir -p $(views_check_dir)
	@failed=0; \
	python3 checks/views_check.py wrapper $(HANDOFF)/daq_top.v $(views_check_dir)/chip.v || failed=1; \
	$(foreach corner,$(CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	    $(call views_reference,$(views_check_dir),$(corner),$(mode)); \
	    $(call views_chip,$(views_check_dir),$(corner),$(mode),$(HANDOFF)/daq_top.lef,$(HANDOFF)/daq_top_$(corner)_$(mode).lib);)) \
	$(call views_compare,$(views_check_dir),$(CORNERS),$(HANDOFF_MODES)); \
	exit $$failed

# A copy of the abstract with one input pin moved 5 um along the edge, and
# of the slow model of mode full without that pin's setup arc, must fail
# on both, and name the pin
views_bad_dir := $(views_check_dir)/bad
views_bad_pin := phy_rx_data[0]

check-views-bad: $(HANDOFF)/MANIFEST.txt
	@rm -rf $(views_bad_dir)
	@mkdir -p $(views_bad_dir)
	@python3 tests/cases/bad_view.py pin $(HANDOFF)/daq_top.lef '$(views_bad_pin)' 5.0 $(views_bad_dir)/daq_top.lef
	@python3 tests/cases/bad_view.py arc $(HANDOFF)/daq_top_slow_full.lib '$(views_bad_pin)' setup_rising \
	    $(views_bad_dir)/daq_top_slow_full.lib
	@failed=0; \
	python3 checks/views_check.py wrapper $(HANDOFF)/daq_top.v $(views_bad_dir)/chip.v || failed=1; \
	$(call views_reference,$(views_bad_dir),slow,full); \
	$(call views_chip,$(views_bad_dir),slow,full,$(views_bad_dir)/daq_top.lef,$(views_bad_dir)/daq_top_slow_full.lib); \
	{ $(call views_compare,$(views_bad_dir),slow,full); } > /dev/null; \
	checks/expect_failures.sh $$failed $(views_bad_dir)/views.rpt "abstract signal pins" "arcs full slow" \
	    && grep -F "abstract signal pins" $(views_bad_dir)/views.rpt | grep -qF '$(views_bad_pin)' \
	    && grep -F "arcs full slow" $(views_bad_dir)/views.rpt | grep -qF '$(views_bad_pin)'
