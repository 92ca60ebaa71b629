# Forssa-CCE: model, bench, flow and sign-off. Results go to build/, which is rebuilt from committed files.
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/forssa_cce.toml
SIGNOFF_BUILD := build/signoff

include flow/flow.mk
include tb/bench.mk
include tb/power.mk
-include flow/checks.mk
-include flow/views.mk
include eco/eco.mk
include eco/a1.mk
include eco/a1_synth.mk
-include eco/fix.mk
include flow/power.mk
include flow/droop.mk

# CASES
# The committed cases must equal what the model makes of them now.
.PHONY: cases-check
cases-check:
	rm -rf build/cases-check
	python3 model/make_cases.py --out build/cases-check --ref-periods $(REF_PERIODS)
	for file in build/cases-check/*; do cmp "$$file" "tests/cases/$$(basename $$file)" || exit 1; done

# SIGN-OFF
# Each partial run gets its own folder, since a run empties its folder first.
.PHONY: function early signoff record
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/function

early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out $(SIGNOFF_BUILD)/early

# The whole run: the base to GDS, the ECO rounds at 7.0 ns, metal revision A1 of both, the own checks on every
# final database and GDS (the notch among them), the hand-off views of all four revisions with their Liberty and
# abstract checks, then one sign-off run of the base, one of forssa_cce_eco for each round and one of forssa_cce_fix
# for each fixed revision, beside the stricter antenna reading of every final GDS. Sign-off's verdicts decide; the
# own checks and the antenna readings must pass too. RECORD=1 writes every run's figures to runs/signoff.csv;
# RELEASE=1 runs them all with the release bars.
ECO_CONFIG := signoff/forssa_cce_eco.toml
FIX_CONFIG := signoff/forssa_cce_fix.toml
SIGNOFF_JOBS ?= 4

# The runs go side by side, since most of each is the kit's DRC on a few threads. They start five minutes apart,
# since three runs that started together with other jobs beside them ran the machine out of memory in their first
# steps, and no more than SIGNOFF_JOBS run at once. Five (three sign-off runs and two antenna readings) peaked at
# 38 of 47 GB in release 1.3's run, but in release 1.4's the kernel killed one of five for memory, so four run at
# once. Each round is a variant of the ECO configuration and each fixed revision one of the fix's, each with
# its own record row, and each must pass. The ECO level is the last round's database.
signoff: final gds image eco-rounds fix-base fix-eco a1-synth $(STRICT_DECK)
	@status=0; $(MAKE) --no-print-directory -k checks own-check-cases layout-checks eco-checks fix-checks || status=1; \
	$(MAKE) --no-print-directory views views-check || status=1; \
	$(MAKE) --no-print-directory views views-check VIEW_SOURCE=$(ECO_FINAL) VIEW_PERIOD=$(ECO_PERIOD) \
	  VIEW_OUT=build/views/eco || status=1; \
	$(MAKE) --no-print-directory fix-views || status=1; \
	$(MAKE) --no-print-directory integration-figures || status=1; \
	mkdir -p $(SIGNOFF_BUILD); \
	flags="$(if $(RECORD),--record) $(if $(RELEASE),--release)"; \
	start() { log=$(SIGNOFF_BUILD)/$$1.log; shift; logs="$$logs $$log"; \
	  while [ "$$(jobs -rp | wc -l)" -ge $(SIGNOFF_JOBS) ]; do sleep 60; done; \
	  "$$@" > $$log 2>&1 & pids="$$pids $$!"; }; \
	start antenna_base $(MAKE) --no-print-directory check-antenna-strict; \
	start antenna_eco $(MAKE) --no-print-directory eco-antenna-strict; \
	start forssa_cce signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_BUILD)/forssa_cce $$flags; \
	for round in $(ECO_ROUNDS); do \
	  sleep 300; \
	  start forssa_cce_eco_round_$$round signoff run $(ECO_CONFIG) -D round=$$round \
	    --out $(SIGNOFF_BUILD)/forssa_cce_eco_round_$$round $$flags; \
	done; \
	for variant in $(FIX_VARIANTS); do \
	  sleep 300; \
	  start forssa_cce_fix_$$variant signoff run $(FIX_CONFIG) -D variant=$$variant \
	    --out $(SIGNOFF_BUILD)/forssa_cce_fix_$$variant $$flags; \
	done; \
	for variant in $(FIX_VARIANTS); do \
	  sleep 300; \
	  start antenna_fix_$$variant $(MAKE) --no-print-directory fix-antenna-strict-$$variant; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $$logs; do echo "$$log: $$(tail -n 1 $$log)"; done; \
	exit $$status

# METAL REVISION A1: OWN CHECKS
# Each fixed revision against its start (eco/fix.mk): the base's final database, or the last timing round's. The
# frozen check holds the grid, macros, clock wires on every layer, decap and the spares that the fix left alone; the
# mask count fails on any base layer that differs.
FIX_CHECKS = $(CHECKS_BUILD)/fix_$(1)

fix_frozen = mkdir -p $(call FIX_CHECKS,$(1)) && openroad -python -no_init -no_splash -threads $(CHECK_THREADS) \
  scripts/check_frozen.py $(call fix_start,$(1))/final.odb $(FIX_BUILD)/$(1)/final.odb \
  --spares-used $(FIX_BUILD)/$(1)/spares_used.txt $(2) > $(3) 2>&1; status=$$?; grep -v "INFO ODB" $(3); test $$status -eq 0

fix-check-frozen-%: $(FIX_BUILD)/%/final.odb
	@$(call fix_frozen,$*,,$(call FIX_CHECKS,$*)/frozen.txt)

# A moved macro, a moved grid stripe, a clock net without its wires, a clock net's wires moved up by 0.48 um, a moved
# spare gate and a missing decap cell must each fail the check.
fix-check-frozen-bad-%: $(FIX_BUILD)/%/final.odb
	@for plant in macro grid clock clock_move spare decap; do \
	  if $(call fix_frozen,$*,--plant $$plant,$(call FIX_CHECKS,$*)/frozen_$$plant.txt); then \
	    echo "frozen check passed a planted $$plant change"; exit 1; fi; \
	  grep -q "^check_frozen: 1 differences$$" $(call FIX_CHECKS,$*)/frozen_$$plant.txt \
	    || { echo "frozen check failed for another reason"; exit 1; }; \
	  echo "frozen check failed on a planted $$plant change, as it must"; \
	done

mask_count = mkdir -p $(dir $(3)) && /usr/bin/time -q -f "mask count: %e s, %M kB peak" \
  $(PYTHON_EXE) scripts/mask_count.py $(1)/final.gds $(2)/final.gds --start-def $(1)/final.def --fix-def $(2)/final.def \
  --spares $(FLOW_BUILD)/spares.txt $(4) > $(3) 2>&1; status=$$?; cat $(3); test $$status -eq 0

fix-masks-%: $(FIX_BUILD)/%/final.gds $(FIX_BUILD)/%/final.odb $(FLOW_BUILD)/spares.txt
	@$(call mask_count,$(call fix_start,$*),$(FIX_BUILD)/$*,$(call FIX_CHECKS,$*)/masks.txt,--spares-used $(FIX_BUILD)/$*/spares_used.txt)

# A GatPoly square added to the base's own GDS must fail the mask count, and nothing else may.
.PHONY: fix-masks-bad
fix-masks-bad: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def
	@if $(call mask_count,$(FLOW_BUILD),$(FLOW_BUILD),$(call FIX_CHECKS,bad)/masks.txt,--spares-used /dev/null --plant 5/0); then \
	  echo "mask count passed a GatPoly shape added to the base's GDS"; exit 1; fi; \
	test "$$(grep -c '^MISS' $(call FIX_CHECKS,bad)/masks.txt)" -eq 1 \
	  && grep -q "^MISS base layer GatPoly.drawing 5/0 differs: 1 polygons" $(call FIX_CHECKS,bad)/masks.txt \
	  || { echo "mask count failed on the GatPoly shape for another reason"; exit 1; }; \
	echo "mask count failed on a GatPoly shape added to the base's GDS, as it must"

fix-check-clocks-%: $(FIX_BUILD)/%/final.odb $(SRAM_LIBS)
	@rm -rf $(call FIX_CHECKS,$*)/clocks && mkdir -p $(call FIX_CHECKS,$*)/clocks
	@env $(STAGE_ENV) CHECK_DB=$(FIX_BUILD)/$*/final.odb CHECK_SPEF_SLOW=$(FIX_BUILD)/$*/final_slow.spef \
	  CHECK_SPEF_FAST=$(FIX_BUILD)/$*/final_fast.spef CHECK_REPORT=$(call FIX_CHECKS,$*)/clocks/clocks.txt \
	  CLK_PERIOD=$(call fix_period,$*) \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clocks.tcl \
	  > $(call FIX_CHECKS,$*)/clocks/openroad.log 2>&1; status=$$?; \
	grep -v "STA-1652\|INFO ODB" $(call FIX_CHECKS,$*)/clocks/openroad.log; \
	test $$status -eq 0 && grep -q "^CLOCKS PASS$$" $(call FIX_CHECKS,$*)/clocks/openroad.log

fix-check-notch-%: $(FIX_BUILD)/%/final.gds
	@$(call notch_check,$<,$(call FIX_CHECKS,$*)/notch.txt)

fix-antenna-strict-%: $(FIX_BUILD)/%/final.gds $(STRICT_DECK)
	@$(call antenna_strict,$<,$(call FIX_CHECKS,$*)/antenna)

.PHONY: fix-checks fix-views
fix-checks: fix-masks-bad $(foreach variant,$(FIX_VARIANTS),fix-check-frozen-$(variant) fix-check-frozen-bad-$(variant) \
  fix-masks-$(variant) fix-check-clocks-$(variant) fix-check-notch-$(variant))

# HAND-OFF VIEWS OF REVISION A1
fix-views:
	@status=0; \
	$(foreach variant,$(FIX_VARIANTS),$(MAKE) --no-print-directory views views-check VIEW_SOURCE=$(FIX_BUILD)/$(variant) \
	  VIEW_PERIOD=$(call fix_period,$(variant)) VIEW_OUT=build/views/fix_$(variant) || status=1; ) \
	exit $$status

# DECAP CAPACITANCE
# The decap cells' capacitance at 1.2 V, typical corner, from the kit's transistor netlists (the specification,
# Decoupling capacitance). ngspice finds the kit's models through its .spiceinit.
.PHONY: decap-cap
decap-cap:
	rm -rf build/decap && mkdir -p build/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit build/decap/
	cd build/decap && PDK=ihp-sg13g2 ngspice -b $(CURDIR)/flow/decap_cap.sp > decap_cap.log 2>&1 \
	  || { tail -n 20 decap_cap.log; exit 1; }
	grep -E "^(0|1)\s|^supply|c4 = |c8 = |^ *[0-9]" build/decap/decap_cap.log | head -20
	grep -q "c8" build/decap/decap_cap.log

# POWER SOURCES
# The chip's TopMetal2 pairs every 151.2 um cross the block's TopMetal1 straps, and each crossing is a source. The
# table at the end of the configuration that both levels include is rewritten from the grid stage's database.
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/pdn.odb
	env SOURCE_DB=$(FLOW_BUILD)/pdn.odb SOURCE_PITCH=151.2 SOURCE_OUT=$(FLOW_BUILD)/power_sources.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
	python3 -c "import sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[1], 'w').write(text[:text.index('# POWER SOURCES')] + open(sys.argv[2]).read())" \
	  signoff/forssa_cce.common.toml $(FLOW_BUILD)/power_sources.toml

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash .ci/run

.PHONY: help
help:
	@echo "make check-model    model arithmetic against worked examples"
	@echo "make cases          regenerate tests/cases from the model"
	@echo "make bench          all bench runs in Verilator, outside sign-off"
	@echo "make bench-ref6     the fetch run on a model elaborated with REF_PERIODS = 6 (CI)"
	@echo "make bench-drop-fault  the bench on the RTL without the drop pulse's reset, where core_reset must fail (CI)"
	@echo "make fetch-search   random rows at REF_PERIODS 4 and 6 (SEARCH_MINUTES, SEARCH_JOBS), outside CI"
	@echo "make function       signoff: lock, design, bench, coverage, mutants"
	@echo "make synth          ORFS synthesis and the cell counts (REF_PERIODS=$(REF_PERIODS))"
	@echo "make place          floorplan, macros, pins, scan, grid and placement"
	@echo "make early          signoff --early on the placed database"
	@echo "make check-floorplan  floorplan and scan targets on the placed database"
	@echo "make gds           clock tree, routing, timing ECO, fill, extraction and GDS"
	@echo "make checks        four-state reset and scan shift checks (CI)"
	@echo "make layout-checks utilization over the L and clock arrivals on the final database"
	@echo "make eco-rounds     the timing ECO rounds at 7.0 ns on the base's final database"
	@echo "make eco-checks     grid, macros and clock wires against the base, utilization and clock arrivals"
	@echo "make views          hand-off views of one revision (VIEW_SOURCE, VIEW_PERIOD, VIEW_OUT); views-check"
	@echo "make a1-design      metal revision A1: the frozen RTL, model, cases and bench copied and patched (eco/a1)"
	@echo "make a1-bench       the patched bench on A1's RTL; a1-bench-a0-fails: on the frozen RTL, where it must fail"
	@echo "make a1-synth       metal revision A1: the patched copy synthesized with the base's settings"
	@echo "make fix            metal fix A1 on the base and on the last ECO round (fix-base, fix-eco)"
	@echo "make integration-figures  pins, straps and clock insertion of every shipped revision"
	@echo "make fix-checks     revision A1 against its starts: frozen check, mask count, clocks and notch"
	@echo "make fix-views      hand-off views of both fixed revisions with their Liberty and abstract checks"
	@echo "make signoff        both levels and their A1 to GDS, the own checks and the whole sign-off runs (RECORD=1 to record)"
	@echo "make own-check-cases  the notch, abstract and antenna checks on their small pass and fail cases (CI)"
	@echo "make check-notch    no shape of the final GDS in the notch, and the L as its boundary"
	@echo "make check-antenna-strict  the stricter antenna reading of the final GDS (eco-antenna-strict: the ECO level's)"
	@echo "make ci             what CI runs"
