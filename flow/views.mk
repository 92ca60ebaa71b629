# HAND-OFF VIEWS
# One revision a run, from its final database into its own folder. The base revision comes from the flow. An ECO
# round is named by its folder:
#   make views VIEW_SOURCE=build/eco/round_2 VIEW_PERIOD=7.0 VIEW_OUT=build/views/eco
VIEW_SOURCE ?= $(FLOW_BUILD)
VIEW_DB ?= $(VIEW_SOURCE)/final.odb
VIEW_GDS ?= $(VIEW_SOURCE)/final.gds
VIEW_SPEF_DIR ?= $(VIEW_SOURCE)
VIEW_SLOW_SPEF ?= $(VIEW_SPEF_DIR)/final_slow.spef
VIEW_FAST_SPEF ?= $(VIEW_SPEF_DIR)/final_fast.spef
VIEW_PERIOD ?= 7.25
VIEW_OUT ?= build/views/base
VIEW_THREADS ?= 4

VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS))
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(SRAM_LIBS))

VIEW_NAME = $(VIEW_OUT)/forssa_cce
VIEWS = $(addprefix $(VIEW_NAME),.gds .lef .v _physical.v _func.sdc _shift.sdc \
  _slow.lib _typ.lib _fast.lib _slow.spef _typ.spef _fast.spef)
VIEW_UNDRIVEN_SDC = $(VIEW_OUT)/work/forssa_cce_func_undriven.sdc

# VIEW STAMPS
# The stamps read their files without naming them as prerequisites, so that building a view never starts a flow
# stage. A missing file stops the rule.
view_stamp = $(patsubst %,$(VIEW_OUT)/stamps/%.md5,$(1))

$(VIEW_OUT)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@$(call stamp_sum,$*) | cmp -s - $@ || $(call stamp_sum,$*) > $@

$(VIEW_OUT)/stamps/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "VIEW_PERIOD=$(VIEW_PERIOD)" | cmp -s - $@ || echo "VIEW_PERIOD=$(VIEW_PERIOD)" > $@

# Run one OpenROAD session with its log, run time and peak memory, and remove its outputs when it fails.
view_session = mkdir -p $(VIEW_OUT)/logs $(VIEW_OUT)/work && env $(STAGE_ENV) VIEW_OUT=$(VIEW_OUT) VIEW_DB=$(VIEW_DB) \
  CLK_PERIOD=$(VIEW_PERIOD) $(3) /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(VIEW_OUT)/logs/$(1).time \
  openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/$(2).tcl > $(VIEW_OUT)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(VIEW_OUT)/logs/$(1).log; rm -f $(4); exit 1; }; cat $(VIEW_OUT)/logs/$(1).time

# COPIES
$(VIEW_NAME).gds: $(call view_stamp,$(VIEW_GDS))
	@mkdir -p $(@D)
	@cp $(VIEW_GDS) $@

$(VIEW_NAME)_slow.spef: $(call view_stamp,$(VIEW_SLOW_SPEF))
	@mkdir -p $(@D)
	@cp $(VIEW_SLOW_SPEF) $@

$(VIEW_NAME)_fast.spef: $(call view_stamp,$(VIEW_FAST_SPEF))
	@mkdir -p $(@D)
	@cp $(VIEW_FAST_SPEF) $@

# ABSTRACT, NETLISTS, TYPICAL SPEF AND CONSTRAINTS
LAYOUT_VIEWS = $(addprefix $(VIEW_NAME),.lef .v _physical.v _typ.spef _func.sdc)

$(LAYOUT_VIEWS) &: $(call view_stamp,$(VIEW_DB) $(VIEW_SLOW_SPEF) $(VIEW_FAST_SPEF) flow/views.tcl flow/abstract_l.py $(FUNC_SDC)) \
    $(VIEW_OUT)/stamps/settings.txt $(SRAM_LIBS)
	@$(call view_session,views_func,views,VIEW_MODE=func VIEW_MODE_SDC=$(FUNC_SDC) \
	  VIEW_SLOW_SPEF=$(VIEW_SLOW_SPEF) VIEW_FAST_SPEF=$(VIEW_FAST_SPEF),$(LAYOUT_VIEWS))

$(VIEW_NAME)_shift.sdc: $(call view_stamp,$(VIEW_DB) $(VIEW_SLOW_SPEF) $(VIEW_FAST_SPEF) flow/views.tcl $(SHIFT_SDC)) \
    $(SRAM_LIBS)
	@$(call view_session,views_shift,views,VIEW_MODE=shift VIEW_MODE_SDC=$(SHIFT_SDC) \
	  VIEW_SLOW_SPEF=$(VIEW_SLOW_SPEF) VIEW_FAST_SPEF=$(VIEW_FAST_SPEF),$@)

# LIBERTY
# The views are written from a copy of the functional constraints without set_driving_cell, since write_timing_model
# counts the driver's delay into every arc. The copy must differ from the original by that one line.
$(VIEW_UNDRIVEN_SDC): $(call view_stamp,$(FUNC_SDC))
	@mkdir -p $(@D)
	@sed '/^set_driving_cell /d' $(FUNC_SDC) > $@
	@test "$$(diff $(FUNC_SDC) $@ | grep -c '^[<>]')" -eq 1 \
	  || { echo "$(FUNC_SDC) must hold exactly one set_driving_cell line"; rm -f $@; exit 1; }

liberty_session = $(call view_session,liberty_$(1),views_liberty,VIEW_CORNER=$(1) VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" \
  VIEW_SPEF=$(2) VIEW_SDC=$(VIEW_UNDRIVEN_SDC) VIEW_LIB=$(VIEW_NAME)_$(1).lib,$(VIEW_NAME)_$(1).lib)

$(VIEW_NAME)_slow.lib: $(call view_stamp,$(VIEW_DB) $(VIEW_SLOW_SPEF) $(VIEW_LIBS_slow) flow/views_liberty.tcl) \
    $(VIEW_UNDRIVEN_SDC) $(VIEW_OUT)/stamps/settings.txt $(SRAM_LIBS)
	@$(call liberty_session,slow,$(VIEW_SLOW_SPEF))

$(VIEW_NAME)_typ.lib: $(call view_stamp,$(VIEW_DB) $(VIEW_LIBS_typ) flow/views_liberty.tcl) $(VIEW_NAME)_typ.spef \
    $(VIEW_UNDRIVEN_SDC) $(VIEW_OUT)/stamps/settings.txt
	@$(call liberty_session,typ,$(VIEW_NAME)_typ.spef)

$(VIEW_NAME)_fast.lib: $(call view_stamp,$(VIEW_DB) $(VIEW_FAST_SPEF) $(VIEW_LIBS_fast) flow/views_liberty.tcl) \
    $(VIEW_UNDRIVEN_SDC) $(VIEW_OUT)/stamps/settings.txt $(SRAM_LIBS)
	@$(call liberty_session,fast,$(VIEW_FAST_SPEF))

.PHONY: views views-check views-check-bad
views: $(VIEWS)

# LIBERTY AGAINST LAYOUT
# Setup and hold at the pixel inputs and clock to output at the difference outputs, view against the block's own
# timing at the same corner. The tolerance of 5 ps covers the rounding of the view and the straight-line reading of
# its load table, whose points lie 16 to 22 fF apart around the 23 to 26 fF that an output drives.
VIEW_TOLERANCE ?= 0.005

check_view = mkdir -p $(dir $(3)) && env CHECK_CORNER=$(1) CHECK_VIEW=$(2) CHECK_LIB_FILES="$(VIEW_LIBS_$(1))" \
  CHECK_DB=$(VIEW_DB) CHECK_SPEF=$(VIEW_NAME)_$(1).spef CHECK_SDC=$(VIEW_UNDRIVEN_SDC) CLK_PERIOD=$(VIEW_PERIOD) \
  CHECK_TOLERANCE=$(VIEW_TOLERANCE) CHECK_REPORT=$(3).txt \
  openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/check_views.tcl > $(3).log 2>&1; \
  result=$$?; grep "^FAIL" $(3).log | head -n 8; grep "^views_check\|ERROR\|^Error" $(3).log; \
  test $$result -eq 0 && grep -q "^views_check $(1): PASS" $(3).log

views-check: $(VIEWS)
	@status=0; \
	{ $(call check_view,slow,$(VIEW_NAME)_slow.lib,$(VIEW_OUT)/reports/check_slow); } || status=1; \
	{ $(call check_view,typ,$(VIEW_NAME)_typ.lib,$(VIEW_OUT)/reports/check_typ); } || status=1; \
	{ $(call check_view,fast,$(VIEW_NAME)_fast.lib,$(VIEW_OUT)/reports/check_fast); } || status=1; \
	$(PYTHON_EXE) scripts/check_abstract.py $(VIEW_NAME).lef > $(VIEW_OUT)/reports/check_abstract.txt 2>&1 || status=1; \
	cat $(VIEW_OUT)/reports/check_abstract.txt; \
	exit $$status

# The check must fail on the slow view put in place of the fast one, and on the fast view with the setup of
# pix0_tvalid (data rising) 0.2 ns late.
views-check-bad: $(VIEWS)
	@mkdir -p $(VIEW_OUT)/bad
	@cp $(VIEW_NAME)_slow.lib $(VIEW_OUT)/bad/slow_as_fast.lib
	@awk '/pin\("pix0_tvalid"\)/ {pin = 1} pin && /timing_type : setup_rising/ {setup = 1} \
	  setup && /rise_constraint/ {rise = 1} \
	  rise && /values\(/ {split($$0, part, "\""); $$0 = part[1] "\"" sprintf("%.5f", part[2] + 0.2) "\"" part[3]; pin = setup = rise = 0} \
	  {print}' $(VIEW_NAME)_fast.lib > $(VIEW_OUT)/bad/setup_late.lib
	@test "$$(diff $(VIEW_NAME)_fast.lib $(VIEW_OUT)/bad/setup_late.lib | grep -c '^>')" -eq 1 \
	  || { echo "the late setup could not be planted"; exit 1; }
	@if $(call check_view,fast,$(VIEW_OUT)/bad/slow_as_fast.lib,$(VIEW_OUT)/bad/check_slow_as_fast); then \
	  echo "views check passed the slow view as the fast one"; exit 1; fi; \
	grep -q "^FAIL .*: view .* ns, block .* ns$$" $(VIEW_OUT)/bad/check_slow_as_fast.log \
	  || { echo "views check failed on the slow view for another reason"; exit 1; }; \
	echo "views check failed on the slow view as the fast one, as it must"
	@if $(call check_view,fast,$(VIEW_OUT)/bad/setup_late.lib,$(VIEW_OUT)/bad/check_setup_late); then \
	  echo "views check passed a setup 0.2 ns late"; exit 1; fi; \
	test "$$(grep -c '^FAIL' $(VIEW_OUT)/bad/check_setup_late.log)" -eq 1 \
	  && grep -q "^FAIL pix0_tvalid setup rise: view" $(VIEW_OUT)/bad/check_setup_late.log \
	  || { echo "views check failed on the late setup for another reason"; exit 1; }; \
	echo "views check failed on the late setup of pix0_tvalid, as it must"
