# METAL FIX A1
# The fix is applied to the final database of each shipped revision: the base at 7.25 ns and the last ECO round at
# 7.0 ns. Each variant writes its own folder in build/fix.
FIX_BUILD ?= build/fix
FIX_VARIANTS := base eco
fix_start = $(if $(filter base,$(1)),$(FLOW_BUILD),$(ECO_BUILD)/round_$(ECO_LAST))
fix_period = $(if $(filter base,$(1)),$(CLK_PERIOD_BASE),$(ECO_PERIOD))
CLK_PERIOD_BASE := 7.25

fix_timing = env $(STAGE_ENV) FLOW_BUILD=$(FIX_BUILD)/$(1) CLK_PERIOD=$(call fix_period,$(1)) MODE=$(2) MODE_SDC=$(3) \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/timing.tcl > $(FIX_BUILD)/$(1)/logs/timing_$(2).log 2>&1 \
  || { tail -n 30 $(FIX_BUILD)/$(1)/logs/timing_$(2).log; rm -f $(FIX_BUILD)/$(1)/reports/final_timing_$(2).txt; exit 1; }; \
  cat $(FIX_BUILD)/$(1)/reports/final_timing_$(2).txt

define fix_variant
$(FIX_BUILD)/$(1)/routed.odb: $(call stamp,$(call fix_start,$(1))/final.odb $(call fix_start,$(1))/final_slow.spef \
    $(call fix_start,$(1))/final_fast.spef eco/fix.tcl flow/held_wires.tcl eco/clock_shapes.py flow/load.tcl \
    flow/settings.tcl $(FUNC_SDC))
	@rm -rf $(FIX_BUILD)/$(1) && mkdir -p $(FIX_BUILD)/$(1)/logs
	@env $(STAGE_ENV) CLK_PERIOD=$(call fix_period,$(1)) FIX_START=$(call fix_start,$(1)) FIX_OUT=$(FIX_BUILD)/$(1) \
	  /usr/bin/time -f "fix $(1): %e s, %M kB peak" -o $(FIX_BUILD)/$(1)/logs/fix.time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/fix.tcl > $(FIX_BUILD)/$(1)/logs/fix.log 2>&1 \
	  || { tail -n 30 $(FIX_BUILD)/$(1)/logs/fix.log; rm -f $$@; exit 1; }
	@cat $(FIX_BUILD)/$(1)/logs/fix.time $(FIX_BUILD)/$(1)/reports/fix.txt

# The antenna check runs in a session of its own, as for the rounds, and fails on any violation since the fix may add
# no diode.
$(FIX_BUILD)/$(1)/antenna.odb: $(call stamp,$(FIX_BUILD)/$(1)/routed.odb flow/eco_antenna.tcl)
	@env $(STAGE_ENV) FLOW_BUILD=$(FIX_BUILD)/$(1) ANTENNA_IN=$(FIX_BUILD)/$(1)/routed.odb \
	  ANTENNA_OUT=$(FIX_BUILD)/$(1)/antenna.odb ANTENNA_MODE=check ANTENNA_FREE= \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco_antenna.tcl > $(FIX_BUILD)/$(1)/logs/antenna.log 2>&1 \
	  || { tail -n 30 $(FIX_BUILD)/$(1)/logs/antenna.log; rm -f $$@; exit 1; }
	@cat $(FIX_BUILD)/$(1)/reports/eco_summary_antenna.txt

$(FIX_BUILD)/$(1)/final.odb: $(call stamp,$(FIX_BUILD)/$(1)/antenna.odb eco/fix_finish.tcl)
	@env $(STAGE_ENV) FIX_START=$(call fix_start,$(1)) FIX_OUT=$(FIX_BUILD)/$(1) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/fix_finish.tcl > $(FIX_BUILD)/$(1)/logs/finish.log 2>&1 \
	  || { tail -n 30 $(FIX_BUILD)/$(1)/logs/finish.log; rm -f $$@; exit 1; }
	@tail -n 8 $(FIX_BUILD)/$(1)/reports/fix.txt

$(FIX_BUILD)/$(1)/final_slow.spef $(FIX_BUILD)/$(1)/final_fast.spef $(FIX_BUILD)/$(1)/final.def: $(FIX_BUILD)/$(1)/final.odb

$(FIX_BUILD)/$(1)/final.gds: $(call stamp,$(FIX_BUILD)/$(1)/final.odb flow/gds.py)
	@env $(STAGE_ENV) GDS_FILES="$(GDS_FILES)" LAYER_MAP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  $(PYTHON_EXE) flow/gds.py $(FIX_BUILD)/$(1)/final.def $$@ > $(FIX_BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(FIX_BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }

$(FIX_BUILD)/$(1)/reports/final_timing_func.txt: $(call stamp,$(FIX_BUILD)/$(1)/final.odb flow/timing.tcl $(FUNC_SDC))
	@$(call fix_timing,$(1),func,$(FUNC_SDC))

$(FIX_BUILD)/$(1)/reports/final_timing_shift.txt: $(call stamp,$(FIX_BUILD)/$(1)/final.odb flow/timing.tcl $(SHIFT_SDC))
	@$(call fix_timing,$(1),shift,$(SHIFT_SDC))

$(FIX_BUILD)/$(1)/reports/fix_paths.txt: $(call stamp,$(FIX_BUILD)/$(1)/final.odb eco/fix_paths.tcl $(FUNC_SDC))
	@env $(STAGE_ENV) FLOW_BUILD=$(FIX_BUILD)/$(1) CLK_PERIOD=$(call fix_period,$(1)) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/fix_paths.tcl > $(FIX_BUILD)/$(1)/logs/fix_paths.log 2>&1 \
	  || { tail -n 30 $(FIX_BUILD)/$(1)/logs/fix_paths.log; rm -f $$@; exit 1; }
	@cat $$@

# The picture shows the southwest of the block, where the fix lies: the corridor and group 4 beside the ring node.
$(FIX_BUILD)/$(1)/reports/fix.png: $(FIX_BUILD)/$(1)/final.odb eco/fix_image.py
	@$(PYTHON_EXE) eco/fix_image.py $(FIX_BUILD)/$(1)/final.def $(FIX_BUILD)/$(1)/fix_wires.txt \
	  $(FIX_BUILD)/$(1)/spares_used.txt $$@ 0 0 1250 420

.PHONY: fix-$(1)
fix-$(1): $(FIX_BUILD)/$(1)/final.gds $(FIX_BUILD)/$(1)/reports/final_timing_func.txt \
  $(FIX_BUILD)/$(1)/reports/final_timing_shift.txt $(FIX_BUILD)/$(1)/reports/fix_paths.txt \
  $(FIX_BUILD)/$(1)/reports/fix.png
endef
$(foreach variant,$(FIX_VARIANTS),$(eval $(call fix_variant,$(variant))))

.PHONY: fix
fix: $(foreach variant,$(FIX_VARIANTS),fix-$(variant))
