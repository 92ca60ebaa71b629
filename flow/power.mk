# POWER BY CLASS AND CURRENT PROFILE
# Each shipped revision's final database with sign-off's typical extraction and the activity that sign-off's power
# figure was computed with (the workload on that revision's netlist). The sign-off runs come first (make signoff):
# a run whose database is not this revision's stops the target.
POWER_BUILD ?= build/power
POWER_SIGNOFF ?= $(SIGNOFF_BUILD)
POWER_REVISIONS := base eco fix-base fix-eco
POWER_SRAM_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_SRAM_LIBS)

power_db.base = $(FLOW_BUILD)/final.odb
power_db.eco = $(ECO_FINAL)/final.odb
power_db.fix-base = $(FIX_BUILD)/base/final.odb
power_db.fix-eco = $(FIX_BUILD)/eco/final.odb
power_run.base = $(POWER_SIGNOFF)/forssa_cce
power_run.eco = $(POWER_SIGNOFF)/forssa_cce_eco_round_$(ECO_LAST)
power_run.fix-base = $(POWER_SIGNOFF)/forssa_cce_fix_base
power_run.fix-eco = $(POWER_SIGNOFF)/forssa_cce_fix_eco
power_period.base = $(CLK_PERIOD_BASE)
power_period.eco = $(ECO_PERIOD)
power_period.fix-base = $(CLK_PERIOD_BASE)
power_period.fix-eco = $(ECO_PERIOD)
CLK_PERIOD_BASE := 7.25

define power_revision
$(POWER_BUILD)/classes/$(1)/classes.json: $(power_db.$(1)) scripts/power_classes.tcl scripts/power_classes.py \
    scripts/power_profile.py $(FUNC_SDC)
	@rm -rf $(POWER_BUILD)/classes/$(1) && mkdir -p $(POWER_BUILD)/classes/$(1)
	@cmp -s $(power_db.$(1)) $(power_run.$(1))/layout/final.odb \
	  || { echo "power classes: $(power_run.$(1)) did not sign off $(power_db.$(1))"; exit 1; }
	@env NUM_CORES=$(NUM_CORES) CLK_PERIOD=$(power_period.$(1)) POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(power_db.$(1)) \
	  POWER_SPEF=$(power_run.$(1))/parasitics/typ_1p20V_25C.spef POWER_ACTIVITY=$(power_run.$(1))/activity/activity.tcl \
	  FUNC_SDC=$(FUNC_SDC) POWER_OUT=$(POWER_BUILD)/classes/$(1) \
	  /usr/bin/time -f "power classes $(1): %e s, %M kB peak" -o $(POWER_BUILD)/classes/$(1)/time.txt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/power_classes.tcl \
	  > $(POWER_BUILD)/classes/$(1)/power.log 2>&1 || { tail -n 20 $(POWER_BUILD)/classes/$(1)/power.log; exit 1; }
	@cat $(POWER_BUILD)/classes/$(1)/time.txt
	@python3 scripts/power_classes.py $(POWER_BUILD)/classes/$(1) $(power_run.$(1))/report.json $(POWER_SRAM_LIBS) \
	  --name $(1) || { rm -f $$@; exit 1; }
	@python3 scripts/power_profile.py $(POWER_BUILD)/classes/$(1) $(POWER_SRAM_LIBS) --period $(power_period.$(1)) \
	  --name $(1) || { rm -f $$@; exit 1; }
	@cp $(POWER_BUILD)/classes/$(1)/profile.csv $(POWER_BUILD)/profile_$(1).csv
endef
$(foreach revision,$(POWER_REVISIONS),$(eval $(call power_revision,$(revision))))

.PHONY: power-classes
power-classes: $(foreach revision,$(POWER_REVISIONS),$(POWER_BUILD)/classes/$(revision)/classes.json)
	@python3 scripts/power_classes.py --table $^ > $(POWER_BUILD)/classes/table.txt && cat $(POWER_BUILD)/classes/table.txt
