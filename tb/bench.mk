# BENCH RUNS
BENCH_RUNS = workload rows frames settings config extremes core_reset ring_reset both_resets \
             reset_sweep commit_sweep map_reset
BENCH_DIR = build/bench
BENCH_PERIOD_NS ?= 7.25
REF_PERIODS ?= 2

# SOURCES
# The kit's SRAM models are read in place. The clock gate stand-in is only for this build,
# because sign-off brings its own model of every kit cell.
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SRAM = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
             RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
             RM_IHPSG13_1P_core_behavioral_bm_bist.v)
BENCH_TB = tb/forssa_cce_tb.sv tb/sg13g2_slgcp_1.v

.PHONY: cases check-model bench

cases:
	python3 model/make_cases.py --out tests/cases --ref-periods $(REF_PERIODS)

check-model:
	python3 model/test_forssa_model.py

BENCH_VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module forssa_cce_tb \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique

$(BENCH_DIR)/obj/Vforssa_cce_tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATE) --Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM)

bench: $(BENCH_DIR)/obj/Vforssa_cce_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	    if grep -q "^BENCH PASS$$" $(BENCH_DIR)/$$run.log \
	        && ! grep -q "BENCH FAIL\|%Error" $(BENCH_DIR)/$$run.log; then \
	        echo "$$run: pass"; \
	    else \
	        echo "$$run: FAIL (see $(BENCH_DIR)/$$run.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# SIX REFERENCES
# The fetch run at six references has a Verilator model of its own. Its case file is always made
# for six, whatever REF_PERIODS the other cases are made for.
BENCH_REF6_RUNS = fetch_ref6
BENCH_REF6_DIR = build/bench_ref6

$(BENCH_REF6_DIR)/obj/Vforssa_cce_tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_REF6_DIR)
	$(BENCH_VERILATE) -DBENCH_REF_PERIODS=6 --Mdir $(BENCH_REF6_DIR)/obj $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM)

.PHONY: bench-ref6
bench-ref6: $(BENCH_REF6_DIR)/obj/Vforssa_cce_tb
	@failed=0; \
	for run in $(BENCH_REF6_RUNS); do \
	    $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_REF6_DIR)/$$run.log 2>&1; \
	    if grep -q "^BENCH PASS$$" $(BENCH_REF6_DIR)/$$run.log \
	        && ! grep -q "BENCH FAIL\|%Error" $(BENCH_REF6_DIR)/$$run.log; then \
	        echo "$$run: pass"; \
	    else \
	        echo "$$run: FAIL (see $(BENCH_REF6_DIR)/$$run.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# LOST RESET OF THE DROP PULSE
# The patch takes the reset off the row writer's drop pulse. The core_reset run must then fail in
# its sweep of rst_n across dropped rows, with a drop count of 1 read on both beamlets after a
# reset whose first edge comes two cycles after the dropping transfer, and on no other run.
BENCH_DROP_FAULT_DIR = build/bench_drop_fault
BENCH_DROP_FAULT_PATCH = tests/cases/row_dropped_lost_reset.patch

$(BENCH_DROP_FAULT_DIR)/obj/Vforssa_cce_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_DROP_FAULT_PATCH)
	rm -rf $(BENCH_DROP_FAULT_DIR) && mkdir -p $(BENCH_DROP_FAULT_DIR)
	cp --parents $(BENCH_RTL) $(BENCH_DROP_FAULT_DIR)/
	patch -s -p1 -d $(BENCH_DROP_FAULT_DIR) < $(BENCH_DROP_FAULT_PATCH)
	$(BENCH_VERILATE) --Mdir $(BENCH_DROP_FAULT_DIR)/obj $(addprefix $(BENCH_DROP_FAULT_DIR)/,$(BENCH_RTL)) \
	    $(BENCH_TB) $(BENCH_SRAM) > $(BENCH_DROP_FAULT_DIR)/verilator.log 2>&1 \
	    || { tail -n 30 $(BENCH_DROP_FAULT_DIR)/verilator.log; exit 1; }

.PHONY: bench-drop-fault
bench-drop-fault: $(BENCH_DROP_FAULT_DIR)/obj/Vforssa_cce_tb
	@failing=""; \
	for run in $(BENCH_RUNS); do \
	    $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DROP_FAULT_DIR)/$$run.log 2>&1; \
	    if grep -q "^BENCH PASS$$" $(BENCH_DROP_FAULT_DIR)/$$run.log \
	        && ! grep -q "BENCH FAIL\|%Error" $(BENCH_DROP_FAULT_DIR)/$$run.log; then \
	        echo "$$run: pass with the fault"; \
	    else \
	        echo "$$run: fails with the fault"; failing="$$failing $$run"; \
	    fi; \
	done; \
	status=0; \
	if [ "$$(echo $$failing)" != "core_reset" ]; then \
	    echo "the fault should fail core_reset and no other run, but fails:$$failing"; status=1; \
	fi; \
	for register in 04 05; do \
	    grep -m 1 "register $$register reads 01, expected 00" $(BENCH_DROP_FAULT_DIR)/core_reset.log \
	        || { echo "core_reset does not read a drop count of 1 at register $$register"; status=1; }; \
	done; \
	exit $$status

# FETCH SEARCH
# Random pairs and triples of rows at four and six references, outside CI. Each REF_PERIODS
# runs SEARCH_JOBS cases at a time for SEARCH_MINUTES, and the failing cases are kept in
# build/search_refN/failures.
SEARCH_MINUTES ?= 10
SEARCH_JOBS ?= 2
SEARCH_SEED ?= 1

build/search_ref%/obj/Vforssa_cce_tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p build/search_ref$*
	$(BENCH_VERILATE) -DBENCH_REF_PERIODS=$* --Mdir build/search_ref$*/obj $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM) \
	    > build/search_ref$*/verilator.log 2>&1 || { tail -n 30 build/search_ref$*/verilator.log; exit 1; }

.PHONY: fetch-search
fetch-search: build/search_ref4/obj/Vforssa_cce_tb build/search_ref6/obj/Vforssa_cce_tb
	@status=0; pids=""; \
	for refs in 4 6; do \
	    OMP_NUM_THREADS=1 python3 scripts/fetch_search.py --ref-periods $$refs \
	        --bench build/search_ref$$refs/obj/Vforssa_cce_tb --work build/search_ref$$refs \
	        --seed $(SEARCH_SEED) --minutes $(SEARCH_MINUTES) --jobs $(SEARCH_JOBS) \
	        > build/search_ref$$refs/search_seed$(SEARCH_SEED).log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for refs in 4 6; do tail -n 1 build/search_ref$$refs/search_seed$(SEARCH_SEED).log; done; \
	exit $$status
