# METAL REVISION A1: PATCHED COPY
# The frozen RTL, model and bench stay as they are. Revision A1's sources are a copy with the patches in eco/a1
# applied, and its design.json names the copy's files.
A1_DESIGN := build/fix/design
A1_PATCHES := $(sort $(wildcard eco/a1/*.patch))

# The runs whose cases change on A1 have them committed as tests/cases/a1_RUN.cases, and the copy takes each in
# place of its RUN.cases.
$(A1_DESIGN)/design.json: design.json $(A1_PATCHES) $(shell git ls-files rtl tb model tests/cases 2>/dev/null) \
  $(wildcard tests/cases/a1_*.cases)
	@rm -rf $(A1_DESIGN) && mkdir -p $(A1_DESIGN)
	@cp -r rtl tb model tests $(A1_DESIGN)/
	@for patch in $(A1_PATCHES); do \
	  patch -p1 -s -d $(A1_DESIGN) < $$patch || { echo "$$patch does not apply"; rm -rf $(A1_DESIGN); exit 1; }; \
	done
	@for file in $(notdir $(wildcard tests/cases/a1_*.cases)); do \
	  mv $(A1_DESIGN)/tests/cases/$$file $(A1_DESIGN)/tests/cases/$${file#a1_}; \
	done
	@python3 -c "import json, sys; d = json.load(open('design.json')); root = sys.argv[1]; \
	d['files'] = [f'{root}/{f}' for f in d['files']]; d['bench']['files'] = [f'{root}/{f}' for f in d['bench']['files']]; \
	d['bench']['data'] = [f'{root}/{f}' for f in d['bench']['data']]; d['model'] = f\"{root}/{d['model']}\"; \
	json.dump(d, open(f'{root}/design.json', 'w'), indent=2)" $(A1_DESIGN)
	@echo "$(A1_DESIGN): $(words $(A1_PATCHES)) patches applied"

.PHONY: a1-design
a1-design: $(A1_DESIGN)/design.json

# MODEL AND CASES
A1_BENCH_DIR := build/a1_bench

.PHONY: a1-model a1-cases a1-cases-check
a1-model: $(A1_DESIGN)/design.json
	python3 $(A1_DESIGN)/model/test_forssa_model.py

# a1-cases rewrites the a1_ files from the patched model: a run whose cases equal the base's has none.
a1-cases: $(A1_DESIGN)/design.json
	rm -rf $(A1_BENCH_DIR)/cases
	python3 $(A1_DESIGN)/model/make_cases.py --out $(A1_BENCH_DIR)/cases --ref-periods $(REF_PERIODS)
	for file in $(A1_BENCH_DIR)/cases/*; do \
	  name=$$(basename $$file); \
	  if cmp -s $$file tests/cases/$$name; then rm -f tests/cases/a1_$$name; else cp $$file tests/cases/a1_$$name; fi; \
	done

a1-cases-check: $(A1_DESIGN)/design.json
	rm -rf $(A1_BENCH_DIR)/cases-check
	python3 $(A1_DESIGN)/model/make_cases.py --out $(A1_BENCH_DIR)/cases-check --ref-periods $(REF_PERIODS)
	for file in $(A1_BENCH_DIR)/cases-check/*; do cmp "$$file" "$(A1_DESIGN)/tests/cases/$$(basename $$file)" || exit 1; done

# BENCH
# The patched bench reads the copy's cases. a1-bench runs it on the patched RTL; a1-bench-a0-fails runs it on the
# frozen RTL, where it must fail exactly in the runs that A1 changes: extremes at the -512 pixels, and config and
# ring_reset where REVISION reads 0.
A1_VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module forssa_cce_tb \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique
A1_BENCH_TB = $(A1_DESIGN)/tb/forssa_cce_tb.sv $(A1_DESIGN)/tb/sg13g2_slgcp_1.v
A1_FAILING_RUNS = config extremes ring_reset

$(A1_BENCH_DIR)/fix/obj/Vforssa_cce_tb: $(A1_DESIGN)/design.json
	mkdir -p $(A1_BENCH_DIR)/fix
	$(A1_VERILATE) --Mdir $(A1_BENCH_DIR)/fix/obj $(addprefix $(A1_DESIGN)/,$(BENCH_RTL)) $(A1_BENCH_TB) \
	  $(BENCH_SRAM) > $(A1_BENCH_DIR)/fix/verilator.log 2>&1 || { tail -n 30 $(A1_BENCH_DIR)/fix/verilator.log; exit 1; }

$(A1_BENCH_DIR)/a0/obj/Vforssa_cce_tb: $(A1_DESIGN)/design.json $(BENCH_RTL)
	mkdir -p $(A1_BENCH_DIR)/a0
	$(A1_VERILATE) --Mdir $(A1_BENCH_DIR)/a0/obj $(BENCH_RTL) $(A1_BENCH_TB) \
	  $(BENCH_SRAM) > $(A1_BENCH_DIR)/a0/verilator.log 2>&1 || { tail -n 30 $(A1_BENCH_DIR)/a0/verilator.log; exit 1; }

.PHONY: a1-bench a1-bench-a0-fails
a1-bench: $(A1_BENCH_DIR)/fix/obj/Vforssa_cce_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(A1_BENCH_DIR)/fix/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS$$" $(A1_BENCH_DIR)/fix/$$run.log \
	      && ! grep -q "BENCH FAIL\|%Error" $(A1_BENCH_DIR)/fix/$$run.log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL (see $(A1_BENCH_DIR)/fix/$$run.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

a1-bench-a0-fails: $(A1_BENCH_DIR)/a0/obj/Vforssa_cce_tb
	@failing=""; \
	for run in $(BENCH_RUNS); do \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(A1_BENCH_DIR)/a0/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS$$" $(A1_BENCH_DIR)/a0/$$run.log \
	      && ! grep -q "BENCH FAIL\|%Error" $(A1_BENCH_DIR)/a0/$$run.log; then \
	    echo "$$run: pass on A0"; \
	  else \
	    echo "$$run: fails on A0"; failing="$$failing $$run"; \
	  fi; \
	done; \
	status=0; \
	if [ "$$(echo $$failing)" != "$(A1_FAILING_RUNS)" ]; then \
	  echo "A0 should fail in $(A1_FAILING_RUNS) and nowhere else, but fails in:$$failing"; \
	  status=1; \
	fi; \
	grep -m 4 "difference -512, outside" $(A1_BENCH_DIR)/a0/extremes.log \
	  || { echo "extremes does not fail at a -512 pixel on A0"; status=1; }; \
	for run in config ring_reset; do \
	  grep -m 1 "register 03 reads 00, expected 01" $(A1_BENCH_DIR)/a0/$$run.log \
	    || { echo "$$run does not fail on REVISION on A0"; status=1; }; \
	done; \
	exit $$status
