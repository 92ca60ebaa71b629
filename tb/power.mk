# SRAM ACCESSES OF THE WORKLOAD
# The bench is built again with the SRAM monitor bound in from outside, in its own folder, so that the bench's own
# build and runs stay as they are. The energies come from the kit's typical Liberty, the corner of the power check.
SRAM_POWER_DIR ?= build/power/sram
SRAM_MONITOR ?= tb/sram_monitor.sv
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_ROW_LIB = $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_MAP_LIB = $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

$(SRAM_POWER_DIR)/obj/Vforssa_cce_tb: $(BENCH_RTL) $(BENCH_TB) $(SRAM_MONITOR)
	mkdir -p $(SRAM_POWER_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module forssa_cce_tb \
	    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	    --Mdir $(SRAM_POWER_DIR)/obj $(BENCH_RTL) $(BENCH_TB) $(SRAM_MONITOR) $(BENCH_SRAM)

# The monitor writes its tables in its final block, where a failed check cannot set the exit code, so the log decides.
# The run at 7.0 ns gives the ECO revision's cycle count, which is larger because the ring clock keeps its period.
sram_run = $(1) +test=workload +period_ns=$(2) +sram_report=$(SRAM_POWER_DIR)/$(3) > $(SRAM_POWER_DIR)/$(3).log 2>&1 \
    || { tail -n 20 $(SRAM_POWER_DIR)/$(3).log; exit 1; }; \
  grep "^SRAM MONITOR\|^BENCH" $(SRAM_POWER_DIR)/$(3).log; \
  grep -q "^BENCH PASS$$" $(SRAM_POWER_DIR)/$(3).log && grep -q "^SRAM MONITOR PASS$$" $(SRAM_POWER_DIR)/$(3).log \
    && ! grep -q "BENCH FAIL\|SRAM MONITOR FAIL\|%Error\|%Fatal" $(SRAM_POWER_DIR)/$(3).log

.PHONY: sram-accesses
sram-accesses: $(SRAM_POWER_DIR)/obj/Vforssa_cce_tb
	rm -f $(SRAM_POWER_DIR)/sram_accesses* $(SRAM_POWER_DIR)/sram_energy.*
	@$(call sram_run,$<,7.25,sram_accesses)
	@$(call sram_run,$<,7.0,sram_accesses_7p0)
	python3 scripts/sram_energy.py $(SRAM_POWER_DIR)/sram_accesses.json $(SRAM_POWER_DIR)/sram_accesses_7p0.json \
	    --row-liberty $(SRAM_ROW_LIB) --map-liberty $(SRAM_MAP_LIB) --out $(SRAM_POWER_DIR)/sram_energy
