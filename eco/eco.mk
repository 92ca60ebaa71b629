# TIMING ECO ROUNDS
# Each round reads the previous round's final database and its SPEF, the first round the base's, and writes its
# own in build/eco/round_N. The functional clock is 7.0 ns in every round. A round runs in three sessions, as the
# base's ECO stage and finish do: the repair and the routing of the touched nets (eco/round_N.tcl), the antenna
# rounds (flow/eco_antenna.tcl) and fill, views and extraction (flow/finish.tcl).
ECO_BUILD ?= build/eco
ECO_PERIOD := 7.0
ECO_ROUNDS := $(sort $(patsubst eco/round_%.tcl,%,$(wildcard eco/round_*.tcl)))
ECO_LAST := $(lastword $(ECO_ROUNDS))
eco_in = $(if $(filter 1,$(1)),$(FLOW_BUILD),$(ECO_BUILD)/round_$(shell expr $(1) - 1))

# One timing session per mode on a round's extraction, at the ECO period.
eco_timing = env $(STAGE_ENV) FLOW_BUILD=$(ECO_BUILD)/round_$(1) CLK_PERIOD=$(ECO_PERIOD) MODE=$(2) MODE_SDC=$(3) \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/timing.tcl > $(ECO_BUILD)/round_$(1)/logs/timing_$(2).log 2>&1 \
  || { tail -n 30 $(ECO_BUILD)/round_$(1)/logs/timing_$(2).log; rm -f $(ECO_BUILD)/round_$(1)/reports/final_timing_$(2).txt; exit 1; }; \
  cat $(ECO_BUILD)/round_$(1)/reports/final_timing_$(2).txt

define eco_round
$(ECO_BUILD)/round_$(1)/eco_routed.odb: $(call stamp,$(call eco_in,$(1))/final.odb $(call eco_in,$(1))/final_slow.spef \
    $(call eco_in,$(1))/final_fast.spef eco/round_$(1).tcl eco/common.tcl flow/held_wires.tcl eco/clock_shapes.py \
    flow/load.tcl flow/settings.tcl $(FUNC_SDC))
	@mkdir -p $(ECO_BUILD)/round_$(1)/logs
	@env $(STAGE_ENV) CLK_PERIOD=$(ECO_PERIOD) ECO_IN=$(call eco_in,$(1)) ECO_OUT=$(ECO_BUILD)/round_$(1) \
	  /usr/bin/time -f "round_$(1): %e s, %M kB peak" -o $(ECO_BUILD)/round_$(1)/logs/round.time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/round_$(1).tcl > $(ECO_BUILD)/round_$(1)/logs/round.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/round_$(1)/logs/round.log; rm -f $$@; exit 1; }
	@cat $(ECO_BUILD)/round_$(1)/logs/round.time $(ECO_BUILD)/round_$(1)/reports/round.txt

# The antenna rounds hold every clock net and the nets whose old wires an undone edit restored.
$(ECO_BUILD)/round_$(1)/eco.odb: $(call stamp,$(ECO_BUILD)/round_$(1)/eco_routed.odb flow/eco_antenna.tcl flow/held_wires.tcl \
    flow/load.tcl flow/settings.tcl)
	@env $(STAGE_ENV) FLOW_BUILD=$(ECO_BUILD)/round_$(1) CLK_PERIOD=$(ECO_PERIOD) ANTENNA_FREE= \
	  ANTENNA_HELD="$$$$(ls $(ECO_BUILD)/round_$(1)/held_shapes_*.txt 2>/dev/null)" \
	  /usr/bin/time -f "round_$(1) antennas: %e s, %M kB peak" -o $(ECO_BUILD)/round_$(1)/logs/eco_antenna.time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco_antenna.tcl > $(ECO_BUILD)/round_$(1)/logs/eco_antenna.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/round_$(1)/logs/eco_antenna.log; rm -f $$@; exit 1; }
	@cat $(ECO_BUILD)/round_$(1)/logs/eco_antenna.time $(ECO_BUILD)/round_$(1)/reports/eco_summary_antenna.txt

# Fill, DEF, netlist and extraction are the base's finishing stage, which writes to finish/ in its build folder.
$(ECO_BUILD)/round_$(1)/final.odb: $(call stamp,$(ECO_BUILD)/round_$(1)/eco.odb flow/finish.tcl flow/load.tcl)
	@env $(STAGE_ENV) FLOW_BUILD=$(ECO_BUILD)/round_$(1) CLK_PERIOD=$(ECO_PERIOD) \
	  /usr/bin/time -f "round_$(1) finish: %e s, %M kB peak" -o $(ECO_BUILD)/round_$(1)/logs/finish.time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/finish.tcl > $(ECO_BUILD)/round_$(1)/logs/finish.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/round_$(1)/logs/finish.log; rm -rf $(ECO_BUILD)/round_$(1)/finish; exit 1; }
	@mv -f $(addprefix $(ECO_BUILD)/round_$(1)/finish/,final.odb final.def final.v final_slow.spef final_fast.spef) \
	  $(ECO_BUILD)/round_$(1)/ && rmdir $(ECO_BUILD)/round_$(1)/finish
	@cat $(ECO_BUILD)/round_$(1)/logs/finish.time

$(ECO_BUILD)/round_$(1)/final_slow.spef $(ECO_BUILD)/round_$(1)/final_fast.spef: $(ECO_BUILD)/round_$(1)/final.odb

$(ECO_BUILD)/round_$(1)/final.gds: $(call stamp,$(ECO_BUILD)/round_$(1)/final.odb flow/gds.py)
	@env $(STAGE_ENV) GDS_FILES="$(GDS_FILES)" LAYER_MAP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  $(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/round_$(1)/final.def $$@ > $(ECO_BUILD)/round_$(1)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/round_$(1)/logs/gds.log; rm -f $$@; exit 1; }

$(ECO_BUILD)/round_$(1)/reports/final_timing_func.txt: $(call stamp,$(ECO_BUILD)/round_$(1)/final.odb flow/timing.tcl $(FUNC_SDC))
	@$(call eco_timing,$(1),func,$(FUNC_SDC))

$(ECO_BUILD)/round_$(1)/reports/final_timing_shift.txt: $(call stamp,$(ECO_BUILD)/round_$(1)/final.odb flow/timing.tcl $(SHIFT_SDC))
	@$(call eco_timing,$(1),shift,$(SHIFT_SDC))

.PHONY: eco-round-$(1)
eco-round-$(1): $(ECO_BUILD)/round_$(1)/final.gds $(ECO_BUILD)/round_$(1)/reports/final_timing_func.txt \
  $(ECO_BUILD)/round_$(1)/reports/final_timing_shift.txt
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

.PHONY: eco-rounds
eco-rounds: $(foreach round,$(ECO_ROUNDS),eco-round-$(round))

# CHECKS ON THE ECO DATABASE
# The grid, the macros, the clock nets' wires, the spares and the decap must equal the base's. Sign-off's frozen
# check covers the tree's cells, ports, pins, outline and TopMetal1; this one covers the rest of the grid, the clock
# wiring, the spares and the decap.
ECO_FINAL = $(ECO_BUILD)/round_$(ECO_LAST)
ECO_CHECKS = $(CHECKS_BUILD)/eco
frozen_check = mkdir -p $(ECO_CHECKS) && openroad -python -no_init -no_splash -threads $(CHECK_THREADS) \
  scripts/check_frozen.py $(FLOW_BUILD)/final.odb $(1) $(2) > $(3) 2>&1; status=$$?; grep -v "INFO ODB" $(3); test $$status -eq 0

.PHONY: eco-checks eco-check-frozen eco-check-frozen-bad eco-check-utilization eco-check-clocks
eco-check-frozen: $(ECO_FINAL)/final.odb
	@$(call frozen_check,$(ECO_FINAL)/final.odb,,$(ECO_CHECKS)/frozen.txt)

# A moved macro, a moved grid stripe, a clock net without its wires, a clock net's wires moved up by 0.48 um, a moved
# spare gate and a missing decap cell must each fail the check.
eco-check-frozen-bad: $(ECO_FINAL)/final.odb
	@for plant in macro grid clock clock_move spare decap; do \
	  if $(call frozen_check,$(ECO_FINAL)/final.odb,--plant $$plant,$(ECO_CHECKS)/frozen_$$plant.txt); then \
	    echo "frozen check passed a planted $$plant change"; exit 1; fi; \
	  grep -q "^check_frozen: 1 differences$$" $(ECO_CHECKS)/frozen_$$plant.txt \
	    || { echo "frozen check failed for another reason"; exit 1; }; \
	  echo "frozen check failed on a planted $$plant change, as it must"; \
	done

eco-check-utilization: FLOW_BUILD = $(ECO_FINAL)
eco-check-utilization: $(ECO_FINAL)/final.odb
	@rm -rf $(ECO_CHECKS)/utilization
	@$(call utilization,$(ECO_CHECKS)/utilization,)

eco-check-clocks: FLOW_BUILD = $(ECO_FINAL)
eco-check-clocks: $(ECO_FINAL)/final.odb
	@rm -rf $(ECO_CHECKS)/clocks
	@$(call clock_report,$(ECO_CHECKS)/clocks,)

eco-checks: eco-check-frozen eco-check-frozen-bad eco-check-utilization eco-check-clocks eco-check-notch

.PHONY: eco-check-notch eco-antenna-strict
eco-check-notch: $(ECO_FINAL)/final.gds
	@$(call notch_check,$<,$(ECO_CHECKS)/notch/notch.txt)

eco-antenna-strict: $(ECO_FINAL)/final.gds $(STRICT_DECK)
	@$(call antenna_strict,$<,$(ECO_CHECKS)/antenna)

# INTEGRATION FIGURES
# Pins, port wires, supply straps, scan chains and clock insertion of each shipped revision, read from its final
# database by scripts/report_ports.tcl, one session a corner with that corner's SPEF, then one table of them all in
# summary.txt. A revision without its database fails the target, and nothing is built for it. Until the metal fix
# has run, the A0 revisions go alone: make integration-figures INTEGRATION_REVISIONS="a0_base a0_eco".
INTEGRATION_BUILD ?= build/integration
INTEGRATION_REVISIONS ?= a0_base a0_eco a1_base a1_eco
INTEGRATION_THREADS ?= 4
integration_database_a0_base = $(FLOW_BUILD)
integration_database_a0_eco = $(ECO_BUILD)/round_$(ECO_LAST)
integration_database_a1_base = build/fix/base
integration_database_a1_eco = build/fix/eco
integration_period_a0_base = 7.25
integration_period_a0_eco = $(ECO_PERIOD)
integration_period_a1_base = 7.25
integration_period_a1_eco = $(ECO_PERIOD)
integration_libs_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS))
integration_libs_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(SRAM_LIBS))

integration_report = env REPORT_CORNER=$(2) REPORT_LIB_FILES="$(integration_libs_$(2))" \
  REPORT_DB=$(integration_database_$(1))/final.odb REPORT_SPEF=$(integration_database_$(1))/final_$(2).spef \
  FUNC_SDC=$(FUNC_SDC) CLK_PERIOD=$(integration_period_$(1)) REPORT_FILE=$(INTEGRATION_BUILD)/$(1)_$(2).txt \
  /usr/bin/time -f "$(1) $(2): %e s" openroad -no_init -no_splash -threads $(INTEGRATION_THREADS) -exit scripts/report_ports.tcl \
  > $(INTEGRATION_BUILD)/$(1)_$(2).log 2>&1 && tail -n 1 $(INTEGRATION_BUILD)/$(1)_$(2).log \
  || { tail -n 20 $(INTEGRATION_BUILD)/$(1)_$(2).log; echo "integration figures: $(1) failed at $(2)"; exit 1; }

integration_revision = rm -f $(INTEGRATION_BUILD)/$(1).txt $(INTEGRATION_BUILD)/$(1)_*.txt && \
  { test -n "$(integration_database_$(1))" || { echo "integration figures: no revision $(1)"; exit 1; }; } && \
  for file in final.odb final_slow.spef final_fast.spef; do test -f $(integration_database_$(1))/$$file \
    || { echo "integration figures: $(1) has no $(integration_database_$(1))/$$file"; exit 1; }; done && \
  $(call integration_report,$(1),slow) && $(call integration_report,$(1),fast)

.PHONY: integration-figures
integration-figures: $(SRAM_LIBS)
	@mkdir -p $(INTEGRATION_BUILD) && rm -f $(INTEGRATION_BUILD)/summary.txt
	@$(foreach revision,$(INTEGRATION_REVISIONS),$(call integration_revision,$(revision)) && ) true
	@tclsh scripts/integration_figures.tcl $(INTEGRATION_BUILD) $(foreach revision,$(INTEGRATION_REVISIONS),\
	  $(revision):$(integration_database_$(revision))/final.odb:$(integration_period_$(revision)))
