# CHECKS OUTSIDE SIGN-OFF
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 2
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_MODELS = $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECK_CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_CELL_LIB = $(KIT_MODELS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-four-state check-four-state-bad check-four-state-bad-drop check-scan check-scan-bad checks

# FOUR-STATE RESET SIMULATION
# Icarus does not take a variable index into a multi-dimensional packed array, which the RTL
# uses, so Yosys elaborates the RTL and writes it as plain Verilog first. The SRAMs and the
# clock gate stay instances of the kit's own models. The RTL's assertions are dropped there,
# because they compare unreset SRAM pins and fail on an unknown value alone. Yosys turns if and
# case into multiplexers, which pass an unknown select on where an RTL if takes its else branch,
# so at those points this run is stricter than an RTL simulator.
four_state = mkdir -p $(1) && \
  { yosys -q -l $(1)/yosys.log -p "read_verilog -lib -DFUNCTIONAL $(filter-out %behavioral_bm_bist.v,$(CHECK_SRAM_MODELS)); \
    read_liberty -lib $(CHECK_CELL_LIB); read_slang $(2) --top forssa_cce; chformal -remove; bwmuxmap; \
    write_verilog -noattr $(1)/forssa_cce_rtl.v" || { echo "yosys failed"; exit 1; }; } && \
  { iverilog -g2012 -DFUNCTIONAL -o $(1)/four_state.vvp -s four_state_tb scripts/four_state_tb.sv $(1)/forssa_cce_rtl.v \
    $(CHECK_SRAM_MODELS) $(addprefix -l ,$(CHECK_CELL_MODELS)) > $(1)/iverilog.log 2>&1 \
    || { grep -v "ifnone with an edge" $(1)/iverilog.log | tail -n 20; echo "iverilog failed"; exit 1; }; } && \
  /usr/bin/time -f "four-state simulation: %e s" timeout 300 vvp -n $(1)/four_state.vvp > $(1)/four_state.log 2>&1; \
  status=$$?; cat $(1)/four_state.log; test $$status -eq 0 && grep -q "^FOUR-STATE PASS$$" $(1)/four_state.log

check-four-state:
	@rm -rf $(CHECKS_BUILD)/four_state
	@$(call four_state,$(CHECKS_BUILD)/four_state,$(RTL_FILES))

# The patch takes the reset off the first stage of the position generators, so the output valid
# must go unknown after reset. A patch that no longer applies fails the rule.
check-four-state-bad:
	@rm -rf $(CHECKS_BUILD)/four_state_bad
	@mkdir -p $(CHECKS_BUILD)/four_state_bad
	@cp --parents $(RTL_FILES) $(CHECKS_BUILD)/four_state_bad/
	@patch -s -p1 -d $(CHECKS_BUILD)/four_state_bad < tests/cases/four_state_lost_reset.patch
	@if $(call four_state,$(CHECKS_BUILD)/four_state_bad,$(addprefix $(CHECKS_BUILD)/four_state_bad/,$(RTL_FILES))); then \
	  echo "four-state check passed the RTL without a reset"; exit 1; fi; \
	grep -q "control output unknown" $(CHECKS_BUILD)/four_state_bad/four_state.log \
	  || { echo "four-state check failed for another reason"; exit 1; }; \
	echo "four-state check failed on the RTL without a reset, as it must"

# The patch takes the reset off the row writer's drop pulse, whose unknown power-up value then
# reaches the drop counts at the first edge after the reset.
check-four-state-bad-drop:
	@rm -rf $(CHECKS_BUILD)/four_state_bad_drop
	@mkdir -p $(CHECKS_BUILD)/four_state_bad_drop
	@cp --parents $(RTL_FILES) $(CHECKS_BUILD)/four_state_bad_drop/
	@patch -s -p1 -d $(CHECKS_BUILD)/four_state_bad_drop < tests/cases/row_dropped_lost_reset.patch
	@if $(call four_state,$(CHECKS_BUILD)/four_state_bad_drop,$(addprefix $(CHECKS_BUILD)/four_state_bad_drop/,$(RTL_FILES))); then \
	  echo "four-state check passed the RTL without the drop pulse's reset"; exit 1; fi; \
	grep -q "count register 04 unknown after reset" $(CHECKS_BUILD)/four_state_bad_drop/four_state.log \
	  || { echo "four-state check failed for another reason"; exit 1; }; \
	echo "four-state check failed on the RTL without the drop pulse's reset, as it must"

# SCAN SHIFT THROUGH EVERY CHAIN
# The placed netlist runs in Verilator on cell models that Yosys writes from Liberty. Liberty
# gives the clock gate no function, so the testbench's behavioural sg13g2_slgcp_1 stands in.
scan_shift = mkdir -p $(1) && \
  { env CHECK_DB=$(FLOW_BUILD)/place.odb CHECK_OUT=$(1) CHECK_CASE=$(2) \
    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_shift.tcl > $(1)/openroad.log 2>&1 \
    || { tail -n 20 $(1)/openroad.log; echo "openroad failed"; exit 1; }; } && \
  grep "CHK-" $(1)/openroad.log && test -s $(1)/forssa_cce_place.v && test -s $(1)/chains.args && \
  { yosys -q -l $(1)/cells.log -p "read_liberty -ignore_miss_func $(CHECK_CELL_LIB); write_verilog -noattr $(1)/cells.v" \
    || { echo "yosys failed"; exit 1; }; } && \
  { verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --Mdir $(1)/obj \
    scripts/scan_shift_tb.sv $(1)/forssa_cce_place.v $(1)/cells.v tb/sg13g2_slgcp_1.v \
    $(CHECK_SRAM_MODELS) > $(1)/verilator.log 2>&1 || { grep "%Error" $(1)/verilator.log | head -n 20; echo "verilator failed"; exit 1; }; } && \
  /usr/bin/time -f "scan shift simulation: %e s" timeout 300 \
    $(1)/obj/Vscan_shift_tb $$(cat $(1)/chains.args) +verilator+rand+reset+2 > $(1)/scan_shift.log 2>&1; \
  status=$$?; cat $(1)/scan_shift.log; test $$status -eq 0 && grep -q "^SCAN SHIFT PASS$$" $(1)/scan_shift.log

check-scan: $(FLOW_BUILD)/place.odb
	@rm -rf $(CHECKS_BUILD)/scan
	@$(call scan_shift,$(CHECKS_BUILD)/scan,)

# Two scan inputs swapped between chains 2 and 5 must change both lengths.
check-scan-bad: $(FLOW_BUILD)/place.odb
	@rm -rf $(CHECKS_BUILD)/scan_bad
	@if $(call scan_shift,$(CHECKS_BUILD)/scan_bad,tests/cases/scan_swapped.tcl); then \
	  echo "scan shift check passed swapped chains"; exit 1; fi; \
	grep -q "swapped" $(CHECKS_BUILD)/scan_bad/openroad.log && grep -q "bits wrong\|never came out" $(CHECKS_BUILD)/scan_bad/scan_shift.log \
	  || { echo "scan shift check failed for another reason"; exit 1; }; \
	echo "scan shift check failed on swapped chains, as it must"

# The layout checks need the final database, which CI does not build.
checks: check-four-state check-four-state-bad check-four-state-bad-drop check-scan check-scan-bad
layout-checks: check-utilization check-utilization-bad check-clocks check-clocks-bad check-notch

.PHONY: layout-checks check-utilization check-utilization-bad check-clocks check-clocks-bad

# UTILIZATION OVER THE L
utilization = mkdir -p $(1) && \
  env CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_CASE=$(2) \
  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_utilization.tcl > $(1)/openroad.log 2>&1; \
  status=$$?; grep "CHK-\|UTILIZATION\|Error" $(1)/openroad.log; test $$status -eq 0 && grep -q "^UTILIZATION PASS" $(1)/openroad.log

check-utilization: $(FLOW_BUILD)/final.odb
	@rm -rf $(CHECKS_BUILD)/utilization
	@$(call utilization,$(CHECKS_BUILD)/utilization,)

# Two extra banks must take the figure over the limit.
check-utilization-bad: $(FLOW_BUILD)/final.odb
	@rm -rf $(CHECKS_BUILD)/utilization_bad
	@if $(call utilization,$(CHECKS_BUILD)/utilization_bad,tests/cases/utilization_extra_srams.tcl); then \
	  echo "utilization check passed two extra banks"; exit 1; fi; \
	grep -q "in 16 macros" $(CHECKS_BUILD)/utilization_bad/openroad.log && \
	  grep -q "^UTILIZATION FAIL" $(CHECKS_BUILD)/utilization_bad/openroad.log \
	  || { echo "utilization check failed for another reason"; exit 1; }; \
	echo "utilization check failed on two extra banks, as it must"

# CLOCK ARRIVALS ON THE EXTRACTED LAYOUT
# The SPEF names some channel-mouth nets like their buffers and OpenSTA cannot place them, so its warnings stay in
# the log and only their presence is printed.
clock_report = mkdir -p $(1) && \
  env $(STAGE_ENV) CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_SPEF_SLOW=$(FLOW_BUILD)/final_slow.spef \
    CHECK_SPEF_FAST=$(FLOW_BUILD)/final_fast.spef CHECK_REPORT=$(1)/clocks.txt CHECK_CASE=$(2) \
  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clocks.tcl > $(1)/openroad.log 2>&1; \
  status=$$?; ! grep -q "STA-1652" $(1)/openroad.log || echo "the SPEF names pins that the database lacks (STA-1652 in $(1)/openroad.log)"; \
  grep -v "STA-1652\|INFO ODB" $(1)/openroad.log; \
  test $$status -eq 0 && grep -q "^CLOCKS PASS$$" $(1)/openroad.log

check-clocks: $(FLOW_BUILD)/final.odb $(SPEF_FILES) $(SRAM_LIBS)
	@rm -rf $(CHECKS_BUILD)/clocks
	@$(call clock_report,$(CHECKS_BUILD)/clocks,)

# Every SRAM clock pin moved to the clock root must miss the lead window.
check-clocks-bad: $(FLOW_BUILD)/final.odb $(SPEF_FILES) $(SRAM_LIBS)
	@rm -rf $(CHECKS_BUILD)/clocks_bad
	@if $(call clock_report,$(CHECKS_BUILD)/clocks_bad,tests/cases/clocks_sram_on_root.tcl); then \
	  echo "clock check passed SRAMs on the clock root"; exit 1; fi; \
	grep -q "^CLOCKS FAIL 14 SRAMs outside the lead window$$" $(CHECKS_BUILD)/clocks_bad/openroad.log \
	  || { echo "clock check failed for another reason"; exit 1; }; \
	echo "clock check failed on SRAMs on the clock root, as it must"

# LAYOUT AGAINST THE NOTCH
# No shape of the final GDS may lie in the notch, and its boundary must be the L. The small layouts of
# tests/cases/notch_cases.py show the check passing and failing (release 1.0's faults: a rectangular boundary and a
# row end's n-well 0.24 um inside the notch).
.PHONY: check-notch check-notch-cases check-antenna-strict check-antenna-cases check-abstract-cases own-check-cases
notch_check = mkdir -p $(dir $(2)) && $(PYTHON_EXE) scripts/check_notch_gds.py $(1) > $(2) 2>&1; \
  status=$$?; cat $(2); test $$status -eq 0

check-notch: $(FLOW_BUILD)/final.gds
	@$(call notch_check,$<,$(CHECKS_BUILD)/notch/notch.txt)

check-notch-cases:
	@rm -rf $(CHECKS_BUILD)/notch_cases && $(PYTHON_EXE) tests/cases/notch_cases.py $(CHECKS_BUILD)/notch_cases
	@$(call notch_check,$(CHECKS_BUILD)/notch_cases/notch_good.gds,$(CHECKS_BUILD)/notch_cases/good.txt)
	@if $(call notch_check,$(CHECKS_BUILD)/notch_cases/notch_bad.gds,$(CHECKS_BUILD)/notch_cases/bad.txt); then \
	  echo "notch check passed release 1.0's faults"; exit 1; fi; \
	grep -q "^MISS notch: layer 31/0: 1 shapes, 0.907 um2" $(CHECKS_BUILD)/notch_cases/bad.txt \
	  && grep -q "^MISS boundary: layer 189/4 is not the L" $(CHECKS_BUILD)/notch_cases/bad.txt \
	  || { echo "notch check failed on the bad case for another reason"; exit 1; }; \
	echo "notch check failed on the n-well in the notch and the rectangular boundary, as it must"

# STRICTER ANTENNA READING
# The kit's antenna deck, changed as the sign-off tool's closing notes give it (section ihp-sg13g2), so that a driver
# counts only on the layers where it already joins the gate's net. A gate above 200 is listed, one above 220 fails.
# The deck runs for over half an hour on the block; a run that does not finish in two hours fails.
ANTENNA_THREADS ?= 4
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_DECK = $(CHECKS_BUILD)/antenna_deck/strict.drc

$(STRICT_DECK): $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 4 || { echo "the kit's antenna deck no longer takes the changes"; rm -f $@; exit 1; }

antenna_strict = rm -rf $(2) && mkdir -p $(2) && \
  { timeout 7200 klayout -b -r $(abspath $(STRICT_DECK)) -rd input=$(abspath $(1)) -rd topcell=forssa_cce \
    -rd report=$(abspath $(2))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) -rd log=$(abspath $(2))/deck.log \
    > $(2)/klayout.log 2>&1 || { echo "the stricter antenna deck did not finish on $(1), see $(2)/klayout.log"; exit 1; }; } && \
  python3 scripts/antenna_strict.py $(2)/antenna.lyrdb > $(2)/antenna.txt; status=$$?; cat $(2)/antenna.txt; test $$status -eq 0

check-antenna-strict: $(FLOW_BUILD)/final.gds $(STRICT_DECK)
	@$(call antenna_strict,$<,$(CHECKS_BUILD)/antenna)

# A report with release 1.0's worst gate (258.2) must fail, and one with a gate at 209.7 alone must pass.
check-antenna-cases:
	@python3 scripts/antenna_strict.py tests/cases/antenna_strict_good.lyrdb
	@if python3 scripts/antenna_strict.py tests/cases/antenna_strict_bad.lyrdb > $(CHECKS_BUILD)/antenna_bad.txt; then \
	  echo "antenna reading passed a gate at 258.2"; exit 1; fi; \
	grep -q "1 above 220" $(CHECKS_BUILD)/antenna_bad.txt || { echo "antenna reading failed for another reason"; exit 1; }; \
	echo "antenna reading failed on a gate at 258.2, as it must"

# ABSTRACT AGAINST THE L
check-abstract-cases:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON_EXE) scripts/check_abstract.py tests/cases/abstract_good.lef
	@if $(PYTHON_EXE) scripts/check_abstract.py tests/cases/abstract_box.lef > $(CHECKS_BUILD)/abstract_box.txt; then \
	  echo "abstract check passed a box abstract"; exit 1; fi; \
	grep -q "^MISS notch: obstruction on Metal1" $(CHECKS_BUILD)/abstract_box.txt \
	  && grep -q "^MISS overlap: no OVERLAP shape" $(CHECKS_BUILD)/abstract_box.txt \
	  || { echo "abstract check failed on the box abstract for another reason"; exit 1; }; \
	echo "abstract check failed on the box abstract, as it must"

own-check-cases: check-notch-cases check-antenna-cases check-abstract-cases
