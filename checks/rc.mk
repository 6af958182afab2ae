# ===========================================================================
# rc.mk : flow extraction against sign-off's on the routed levels
# ===========================================================================

.PHONY: rc-correlation $(foreach level,$(LEVELS),rc-correlation-$(level))

# Routed layouts, sign-off's last whole runs and the results
RC_LAYOUT  ?= $(BUILD)
RC_SIGNOFF ?= $(BUILD)/signoff
RC_DIR     ?= $(BUILD)/rc
RC_MODES   := full half shift
RC_CORNERS := slow fast

# Sign-off's corners and the factor on its extracted capacitance
rc_signoff_slow := slow_1p08V_125C
rc_signoff_fast := fast_1p32V_m40C
rc_scale_slow   := 1.12
rc_scale_fast   := 0.88

# Via resistances of the kit's technology LEF, in ohms
RC_CUTS := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

rc-correlation: $(foreach level,$(LEVELS),rc-correlation-$(level))

# ---------------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------------

define rc_rules

rc_env_$(1) = DESIGN=$(1) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    MACRO_LEFS="$(subst $(BUILD)/,$(RC_LAYOUT)/,$(MACRO_LEFS_$(1)))" \
    $(foreach corner,$(RC_CORNERS),CELL_LIB_$(corner)=$(CELL_LIB_$(corner)) \
        MACRO_LIBS_$(corner)="$(subst $(BUILD)/,$(RC_LAYOUT)/,$(MACRO_LIBS_$(1)_$(corner)))") \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) RCX_RULES=$(RCX_RULES) \
    LAYOUT=$(RC_LAYOUT)/$(1)/final.odb CUT_RESISTANCES="$(RC_CUTS)"

$(foreach corner,$(RC_CORNERS),$(foreach mode,$(RC_MODES),$(call rc_session,$(1),$(corner),$(mode))))

rc-correlation-$(1): $(foreach corner,$(RC_CORNERS),$(foreach mode,$(RC_MODES),$(RC_DIR)/$(1)/$(corner)_$(mode).tsv))
	@python3 checks/rc_correlation.py --level $(1) --def $(RC_LAYOUT)/$(1)/final.def \
	    --partition '^link_pair$$$$' \
	    $(foreach corner,$(RC_CORNERS),\
	        --pair "$(corner), flow" $(RC_LAYOUT)/$(1)/final_timing_$(corner).spef \
	            $(RC_SIGNOFF)/$(1)/parasitics/$(rc_signoff_$(corner)).spef \
	        --pair "$(corner), proposed" $(RC_DIR)/$(1)/proposed_$(corner).spef \
	            $(RC_SIGNOFF)/$(1)/parasitics/$(rc_signoff_$(corner)).spef) \
	    --slacks $$^ --out $(RC_DIR)/$(1)/correlation.txt
	@cat $(RC_DIR)/$(1)/correlation.txt

endef

# Timing of one mode and corner under each extraction. The first mode of a
# corner extracts as proposed, and the others wait for its files.
define rc_session

$(RC_DIR)/$(1)/$(2)_$(3).tsv: FORCE $(if $(filter-out $(firstword $(RC_MODES)),$(3)),$(RC_DIR)/$(1)/$(2)_$(firstword $(RC_MODES)).tsv)
	@mkdir -p $(RC_DIR)/$(1)
	$(if $(filter $(firstword $(RC_MODES)),$(3)),@rm -f $(RC_DIR)/$(1)/*_$(2).spef)
	@env $$(rc_env_$(1)) CORNER=$(2) MODE_SDC=constraints/$(1)/$(3).sdc CAP_SCALE=$(rc_scale_$(2)) \
	    FLOW_SPEF=$(RC_LAYOUT)/$(1)/final_timing_$(2).spef \
	    UNSCALED_SPEF=$(RC_DIR)/$(1)/unscaled_$(2).spef PROPOSED_SPEF=$(RC_DIR)/$(1)/proposed_$(2).spef \
	    SIGNOFF_SPEF=$(RC_SIGNOFF)/$(1)/parasitics/$(rc_signoff_$(2)).spef OUT=$$@ \
	    $(PNR) $(PNR_LOG) $(RC_DIR)/$(1)/$(2)_$(3).log checks/rc_correlation.tcl > /dev/null \
	    || { tail -20 $(RC_DIR)/$(1)/$(2)_$(3).log; exit 1; }

endef

$(foreach level,$(LEVELS),$(eval $(call rc_rules,$(level))))
