# CLOCK TREE
$(FLOW_BUILD)/cts.odb: $(call stamp,$(FLOW_BUILD)/place.odb flow/cts.tcl flow/load.tcl flow/settings.tcl $(FUNC_SDC))
	@$(call run_stage,cts)

# ROUTING
$(FLOW_BUILD)/route.odb: $(call stamp,$(FLOW_BUILD)/cts.odb flow/route.tcl flow/settings.tcl)
	@$(call run_stage,route)

# TIMING ECO
# Setup, hold, the electrical limits and the SRAM clock leads are repaired on the extracted routed wires. Only the
# touched nets lose their wires and are routed again, with the other clock wires held. The extraction and the
# antenna rounds each run in a session of their own (flow/eco.tcl, flow/eco_antenna.tcl).
$(FLOW_BUILD)/eco_slow.spef: $(call stamp,$(FLOW_BUILD)/route.odb flow/eco_extract.tcl flow/load.tcl)
	@$(call run_stage,eco_extract)

$(FLOW_BUILD)/eco_fast.spef: $(FLOW_BUILD)/eco_slow.spef

$(FLOW_BUILD)/eco_routed.odb: $(call stamp,$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco_slow.spef $(FLOW_BUILD)/eco_fast.spef \
    flow/eco.tcl flow/held_wires.tcl eco/clock_shapes.py flow/load.tcl flow/settings.tcl $(FUNC_SDC))
	@$(call run_stage,eco)

$(FLOW_BUILD)/eco.odb: $(call stamp,$(FLOW_BUILD)/eco_routed.odb flow/eco_antenna.tcl flow/held_wires.tcl)
	@$(call run_stage,eco_antenna)

# FILL, DEF AND EXTRACTION
# The stage writes its database before the DEF and the SPEF, so a failed run must not leave it behind.
$(FLOW_BUILD)/finish/final.odb: $(call stamp,$(FLOW_BUILD)/eco.odb flow/finish.tcl flow/load.tcl)
	@($(call run_stage,finish)) || { rm -f $@; exit 1; }

$(FLOW_BUILD)/finish/final_slow.spef $(FLOW_BUILD)/finish/final_fast.spef: $(FLOW_BUILD)/finish/final.odb

# ELECTRICAL MEND
# An ECO round at the base's period on the finished database: drivers still over a slew or capacitance limit get a
# buffer at their output, the limits are repaired with a 10% margin, and only the changed nets are routed again, with
# the clock wires held. Like an ECO round it runs in three sessions in build/flow/mend: the repair and the routing
# (flow/mend.tcl), the antenna rounds on its routed database (flow/eco_antenna.tcl), and fill, DEF, netlist and
# extraction (flow/finish.tcl), whose results become the base's final database, DEF, netlist and SPEF. The spare list
# is read from that database in a session of its own.
MEND_BUILD = $(FLOW_BUILD)/mend

$(MEND_BUILD)/eco_routed.odb: $(call stamp,$(FLOW_BUILD)/finish/final.odb $(FLOW_BUILD)/finish/final_slow.spef \
    $(FLOW_BUILD)/finish/final_fast.spef flow/mend.tcl eco/common.tcl flow/held_wires.tcl eco/clock_shapes.py \
    flow/load.tcl flow/settings.tcl $(FUNC_SDC))
	@mkdir -p $(MEND_BUILD)/logs
	@env $(STAGE_ENV) ECO_IN=$(FLOW_BUILD)/finish ECO_OUT=$(MEND_BUILD) \
	  /usr/bin/time -f "mend: %e s, %M kB peak" -o $(MEND_BUILD)/logs/mend.time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/mend.tcl > $(MEND_BUILD)/logs/mend.log 2>&1 \
	  || { tail -n 30 $(MEND_BUILD)/logs/mend.log; rm -f $@; exit 1; }
	@cat $(MEND_BUILD)/logs/mend.time $(MEND_BUILD)/reports/round.txt

# The antenna rounds hold every clock net and the nets whose old wires an undone edit restored.
$(MEND_BUILD)/eco.odb: $(call stamp,$(MEND_BUILD)/eco_routed.odb flow/eco_antenna.tcl flow/held_wires.tcl \
    flow/load.tcl flow/settings.tcl)
	@env $(STAGE_ENV) FLOW_BUILD=$(MEND_BUILD) ANTENNA_FREE= \
	  ANTENNA_HELD="$$(ls $(MEND_BUILD)/held_shapes_*.txt 2>/dev/null)" \
	  /usr/bin/time -f "mend antennas: %e s, %M kB peak" -o $(MEND_BUILD)/logs/eco_antenna.time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco_antenna.tcl > $(MEND_BUILD)/logs/eco_antenna.log 2>&1 \
	  || { tail -n 30 $(MEND_BUILD)/logs/eco_antenna.log; rm -f $@; exit 1; }
	@cat $(MEND_BUILD)/logs/eco_antenna.time $(MEND_BUILD)/reports/eco_summary_antenna.txt

$(FLOW_BUILD)/final.odb: $(call stamp,$(MEND_BUILD)/eco.odb flow/finish.tcl flow/load.tcl)
	@env $(STAGE_ENV) FLOW_BUILD=$(MEND_BUILD) \
	  /usr/bin/time -f "mend finish: %e s, %M kB peak" -o $(MEND_BUILD)/logs/finish.time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/finish.tcl > $(MEND_BUILD)/logs/finish.log 2>&1 \
	  || { tail -n 30 $(MEND_BUILD)/logs/finish.log; rm -rf $(MEND_BUILD)/finish; exit 1; }
	@mv -f $(addprefix $(MEND_BUILD)/finish/,final.odb final.def final.v final_slow.spef final_fast.spef) \
	  $(FLOW_BUILD)/ && rmdir $(MEND_BUILD)/finish
	@cat $(MEND_BUILD)/logs/finish.time

$(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef $(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/spares.txt: $(call stamp,$(FLOW_BUILD)/final.odb flow/spare_list.tcl flow/spares.tcl flow/load.tcl)
	@env $(STAGE_ENV) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/spare_list.tcl \
	  > $(FLOW_BUILD)/logs/spare_list.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/spare_list.log; rm -f $@; exit 1; }

# FINAL TIMING
# One session per mode, since the two constraint sets can't be swapped in one.
final_timing = mkdir -p $(FLOW_BUILD)/logs && env $(STAGE_ENV) MODE=$(1) MODE_SDC=$(2) \
  /usr/bin/time -f "timing_$(1): %e s, %M kB peak" -o $(FLOW_BUILD)/logs/timing_$(1).time \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/timing.tcl > $(FLOW_BUILD)/logs/timing_$(1).log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/logs/timing_$(1).log; rm -f $(FLOW_BUILD)/reports/final_timing_$(1).txt; exit 1; }; \
  cat $(FLOW_BUILD)/logs/timing_$(1).time $(FLOW_BUILD)/reports/final_timing_$(1).txt

SPEF_FILES = $(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef

$(FLOW_BUILD)/reports/final_timing_func.txt: $(call stamp,$(FLOW_BUILD)/final.odb $(SPEF_FILES) flow/timing.tcl $(FUNC_SDC))
	@$(call final_timing,func,$(FUNC_SDC))

$(FLOW_BUILD)/reports/final_timing_shift.txt: $(call stamp,$(FLOW_BUILD)/final.odb $(SPEF_FILES) flow/timing.tcl $(SHIFT_SDC))
	@$(call final_timing,shift,$(SHIFT_SDC))

# The signed-off netlist is synthesis' own.
$(FLOW_BUILD)/synth.v: $(SYNTH_NETLIST)
	@cp $< $@

# GDS
# KLayout streams the final DEF with the kit's layer map and merges the cells' own layouts.
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(name).gds)

$(FLOW_BUILD)/final.gds: $(call stamp,$(FLOW_BUILD)/final.odb flow/gds.py)
	@env $(STAGE_ENV) GDS_FILES="$(GDS_FILES)" LAYER_MAP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  /usr/bin/time -f "gds: %e s, %M kB peak" -o $(FLOW_BUILD)/logs/gds.time \
	  $(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/final.def $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/gds.log; rm -f $@; exit 1; }; cat $(FLOW_BUILD)/logs/gds.time

# LAYOUT PICTURE
# The routing layers of the final GDS, for the record of the run (runs/final.png is a copy).
$(FLOW_BUILD)/reports/final.png: $(FLOW_BUILD)/final.gds flow/layout_image.py
	@$(PYTHON_EXE) flow/layout_image.py $< $@

# Logic, decap and the spare groups of the final database (runs/cells.png).
$(FLOW_BUILD)/reports/cells.png: $(FLOW_BUILD)/final.def flow/cells_image.py
	@env $(STAGE_ENV) $(PYTHON_EXE) flow/cells_image.py $< $@

# The notch's inner corner, where the halo shows between the last cells and the notch's edges (runs/notch.png).
$(FLOW_BUILD)/reports/notch.png: $(FLOW_BUILD)/final.gds flow/notch_image.py
	@$(PYTHON_EXE) flow/notch_image.py $< $@

.PHONY: cts route eco final gds image
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/spares.txt $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/reports/final_timing_func.txt $(FLOW_BUILD)/reports/final_timing_shift.txt
gds: $(FLOW_BUILD)/final.gds
image: $(FLOW_BUILD)/reports/final.png $(FLOW_BUILD)/reports/notch.png $(FLOW_BUILD)/reports/cells.png
