# SETTINGS
REF_PERIODS ?= 2
NUM_CORES ?= 8
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_INCLUDES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json')).get('inc') or []))")

REMOVE_ABC_BUFFERS := $(shell sed -n 's/^export REMOVE_ABC_BUFFERS = //p' flow/config.mk)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FUNC_SDC := constraints/forssa_cce_func.sdc
SHIFT_SDC := constraints/forssa_cce_shift.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
  REF_PERIODS=$(REF_PERIODS) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" \
  VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDES))"
SYNTH_NETLIST := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/forssa_cce/ref$(REF_PERIODS)/1_2_yosys.v

STAGE_ENV = FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) REF_PERIODS=$(REF_PERIODS) \
  REMOVE_ABC_BUFFERS=$(REMOVE_ABC_BUFFERS) PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  TECH_LEF=$(abspath $(TECH_LEF)) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(abspath $(SRAM_LEFS))" \
  SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS))" \
  FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(SRAM_LIBS))"

# Run one OpenROAD stage with its log, run time and peak memory.
run_stage = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
  env $(STAGE_ENV) /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(FLOW_BUILD)/logs/$(1).time \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; rm -f $(FLOW_BUILD)/$(1).odb; exit 1; }; cat $(FLOW_BUILD)/logs/$(1).time

# CONTENT STAMPS
# Stages follow the contents of their inputs, not their dates. A stamp is rewritten only when its file or setting changes.
stamp = $(patsubst %,$(FLOW_BUILD)/stamps/%.md5,$(1))

# A SPEF's *DATE line changes with every extraction of the same wires, so a SPEF's stamp reads it without that line.
stamp_sum = $(if $(filter %.spef,$(1)),grep -v '^\*DATE' $(1) | md5sum | sed 's|-$$|$(1)|',md5sum $(1))

$(FLOW_BUILD)/stamps/%.md5: % FORCE
	@mkdir -p $(@D)
	@$(call stamp_sum,$<) | cmp -s - $@ || $(call stamp_sum,$<) > $@

# A SPEF that differs only in its *DATE line keeps its stamp, and one with another value gets a new one.
STAMPS_CHECK = build/stamps-check
.PHONY: stamps-check
stamps-check:
	@rm -rf $(STAMPS_CHECK) && mkdir -p $(STAMPS_CHECK)
	@printf '*SPEF "IEEE 1481-1998"\n*DATE "Sat Dec 26 04:00:00 2026"\n*D_NET n1 0.5\n*END\n' > $(STAMPS_CHECK)/a.spef
	@$(call stamp_sum,$(STAMPS_CHECK)/a.spef) > $(STAMPS_CHECK)/first.md5
	@sed -i 's/04:00:00/05:30:00/' $(STAMPS_CHECK)/a.spef
	@$(call stamp_sum,$(STAMPS_CHECK)/a.spef) | cmp -s - $(STAMPS_CHECK)/first.md5 \
	  || { echo "stamps check: a new *DATE line changed the stamp"; exit 1; }
	@sed -i 's/n1 0.5/n1 0.6/' $(STAMPS_CHECK)/a.spef
	@! $(call stamp_sum,$(STAMPS_CHECK)/a.spef) | cmp -s - $(STAMPS_CHECK)/first.md5 \
	  || { echo "stamps check: a changed capacitance kept the stamp"; exit 1; }
	@echo "stamps check: passed"

$(FLOW_BUILD)/stamps/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "REF_PERIODS=$(REF_PERIODS)" | cmp -s - $@ || echo "REF_PERIODS=$(REF_PERIODS)" > $@

.PHONY: FORCE
FORCE:

# SRAM VIEWS
# The kit's SRAM Liberty gives the A_DOUT load limit in farads (6.4e-14) where the library unit is pF, so the resizer
# reads it as zero and stops. The stages read a copy with the limit at the top of the pin's load table, 0.064 pF.
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(FLOW_BUILD)/lib/$(name)_$(corner).lib))

$(FLOW_BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	@sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# SRAM ANTENNA MARGIN
# The stricter antenna reading of the GDS found a gate inside an SRAM at 1.29 times the ratio that the flow's check
# gave its net (258.2 against 199.48), since the SRAM's real gates are smaller than its LEF's ANTENNAGATEAREA. The
# stages read a copy with every SRAM gate area divided by 1.4, so a net that ends on an SRAM input is repaired to
# 200 / 1.4 = 143 of the LEF's ratio: a 30% margin on those nets alone.
SRAM_ANTENNA_FACTOR := 1.4
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(FLOW_BUILD)/lef/$(name).lef)

$(FLOW_BUILD)/lef/%.lef: $(PLATFORM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	@awk '$$1 == "ANTENNAGATEAREA" { $$2 = sprintf("%.5f", $$2 / $(SRAM_ANTENNA_FACTOR)) } { print }' $< > $@

# METAL ANTENNA MARGIN
# The kit gives the metals only a cumulative antenna ratio, and repair_antennas applies its ratio margin to partial
# ratios alone, so the flow's margin never reached a metal: one net of release 1.1 routed at 199.87 of 200 and read
# 200.5 in the GDS. The stages read a copy of the technology LEF with the metals' cumulative limit at 180.
TECH_LEF := $(FLOW_BUILD)/lef/sg13g2_tech.lef

$(TECH_LEF): $(PLATFORM_DIR)/lef/sg13g2_tech.lef flow/flow.mk
	@mkdir -p $(@D)
	@sed -e 's/ANTENNACUMAREARATIO 200 ;/ANTENNACUMAREARATIO 180 ;/' \
	  -e 's/( 0 200 ) ( 0.159 200 )/( 0 180 ) ( 0.159 180 )/' $< > $@

# SYNTHESIS
$(SYNTH_NETLIST): $(call stamp,$(RTL_FILES) flow/config.mk)
	@mkdir -p $(FLOW_BUILD)/logs
	@$(ORFS) clean_synth > $(FLOW_BUILD)/logs/synth_ref$(REF_PERIODS).log 2>&1
	@/usr/bin/time -f "synth: %e s, %M kB peak" -o $(FLOW_BUILD)/logs/synth_ref$(REF_PERIODS).time \
	  $(ORFS) synth >> $(FLOW_BUILD)/logs/synth_ref$(REF_PERIODS).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/synth_ref$(REF_PERIODS).log; exit 1; }; cat $(FLOW_BUILD)/logs/synth_ref$(REF_PERIODS).time

$(FLOW_BUILD)/cells_ref$(REF_PERIODS).txt: $(call stamp,$(SYNTH_NETLIST) flow/cells.tcl flow/load.tcl) $(SRAM_LIBS) $(TECH_LEF)
	@$(call run_stage,cells)

.PHONY: synth
synth: $(FLOW_BUILD)/cells_ref$(REF_PERIODS).txt

# FLOORPLAN TO PLACEMENT
$(FLOW_BUILD)/floorplan.odb: $(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl flow/load.tcl flow/settings.tcl $(FUNC_SDC)) \
    $(FLOW_BUILD)/stamps/settings.txt $(call stamp,$(TECH_LEF)) $(SRAM_LIBS) $(SRAM_LEFS)
	@$(call run_stage,floorplan)

$(FLOW_BUILD)/macros.odb: $(call stamp,$(FLOW_BUILD)/floorplan.odb flow/macros.tcl flow/settings.tcl)
	@$(call run_stage,macros)

$(FLOW_BUILD)/pins.odb: $(call stamp,$(FLOW_BUILD)/macros.odb flow/pins.tcl)
	@$(call run_stage,pins)

$(FLOW_BUILD)/scan.odb: $(call stamp,$(FLOW_BUILD)/pins.odb flow/scan.tcl)
	@$(call run_stage,scan)

$(FLOW_BUILD)/pdn.odb: $(call stamp,$(FLOW_BUILD)/scan.odb flow/pdn.tcl flow/settings.tcl)
	@$(call run_stage,pdn)

$(FLOW_BUILD)/place.odb: $(call stamp,$(FLOW_BUILD)/pdn.odb flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/settings.tcl flow/image.py \
    $(FUNC_SDC))
	@$(call run_stage,place)

.PHONY: floorplan macros pins scan pdn place
floorplan: $(FLOW_BUILD)/floorplan.odb
macros: $(FLOW_BUILD)/macros.odb
pins: $(FLOW_BUILD)/pins.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb

# CHECKS
run_check = env $(STAGE_ENV) CHECK_DB=$(FLOW_BUILD)/place.odb CHECK_SETTINGS=$(1) CHECK_CASE=$(3) \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl > $(2) 2>&1; \
  status=$$?; grep -v "^\[INFO ODB" $(2); test $$status -eq 0

.PHONY: check-floorplan check-floorplan-bad flow-ci
check-floorplan: $(FLOW_BUILD)/place.odb
	@$(call run_check,flow/settings.tcl,$(FLOW_BUILD)/reports/check_floorplan.txt)

# The bad settings must fail the check.
check-floorplan-bad: $(FLOW_BUILD)/place.odb
	@if $(call run_check,tests/cases/floorplan_bad_settings.tcl,$(FLOW_BUILD)/reports/check_floorplan_bad.txt); then \
	  echo "check_floorplan passed the bad settings"; exit 1; fi

# A row running on to the notch's edge and a cell in the halo, planted into the placed database, must fail it.
.PHONY: check-floorplan-halo-bad
check-floorplan-halo-bad: $(FLOW_BUILD)/place.odb
	@if $(call run_check,flow/settings.tcl,$(FLOW_BUILD)/reports/check_floorplan_halo_bad.txt,tests/cases/floorplan_halo_intruders.tcl); then \
	  echo "check_floorplan passed a row and a cell in the halo"; exit 1; fi; \
	grep -q "^MISS notch: row .* reaches into the notch or its halo" $(FLOW_BUILD)/reports/check_floorplan_halo_bad.txt \
	  && grep -q "^MISS notch: cell .* inside the notch or its halo" $(FLOW_BUILD)/reports/check_floorplan_halo_bad.txt \
	  || { echo "check_floorplan failed on the planted halo case for another reason"; exit 1; }; \
	echo "check_floorplan failed on a row and a cell in the halo, as it must"

# A spare group taken out of the placed database must fail it.
.PHONY: check-floorplan-spare-bad
check-floorplan-spare-bad: $(FLOW_BUILD)/place.odb
	@if $(call run_check,flow/settings.tcl,$(FLOW_BUILD)/reports/check_floorplan_spare_bad.txt,tests/cases/floorplan_spare_gap.tcl); then \
	  echo "check_floorplan passed a missing spare group"; exit 1; fi; \
	grep -q "^MISS spares: group .* has 0 of" $(FLOW_BUILD)/reports/check_floorplan_spare_bad.txt \
	  || { echo "check_floorplan failed on the planted spare gap for another reason"; exit 1; }; \
	echo "check_floorplan failed on a missing spare group, as it must"

flow-ci: check-floorplan check-floorplan-bad check-floorplan-halo-bad check-floorplan-spare-bad

# CLOCK TREE TO GDS
-include flow/backend.mk
