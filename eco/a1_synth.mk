# METAL REVISION A1: SYNTHESIS
# The patched copy is synthesized with the base's own settings (flow/config.mk) in a work folder of its own, so the
# base's results stay as they are. The netlist is the reference for equivalence; the fix itself is made in metal.
A1_SYNTH_BUILD := build/fix/synth
A1_SYNTH_THREADS ?= 4
A1_RTL_FILES = $(addprefix $(A1_DESIGN)/,$(RTL_FILES))
A1_SYNTH_WORK = $(A1_SYNTH_BUILD)/orfs/results/ihp-sg13g2/forssa_cce/ref$(REF_PERIODS)
A1_SYNTH_LOG = $(A1_SYNTH_BUILD)/logs/synth_ref$(REF_PERIODS).log

A1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(A1_SYNTH_BUILD)/orfs) \
  REF_PERIODS=$(REF_PERIODS) NUM_CORES=$(A1_SYNTH_THREADS) VERILOG_FILES="$(abspath $(A1_RTL_FILES))" \
  VERILOG_INCLUDE_DIRS="$(addprefix $(abspath $(A1_DESIGN))/,$(RTL_INCLUDES))"

# Yosys must have read the copy: its elaborated design names the copy's files, none of the frozen ones, and holds
# the new terms of both patched modules.
build/fix/synth.v: $(A1_DESIGN)/design.json flow/config.mk eco/a1_synth.mk
	@mkdir -p $(A1_SYNTH_BUILD)/logs
	@$(A1_ORFS) clean_synth > $(A1_SYNTH_LOG) 2>&1
	@/usr/bin/time -f "a1 synth: %e s, %M kB peak" -o $(A1_SYNTH_BUILD)/logs/synth.time \
	  $(A1_ORFS) synth >> $(A1_SYNTH_LOG) 2>&1 || { tail -n 30 $(A1_SYNTH_LOG); exit 1; }
	@cat $(A1_SYNTH_BUILD)/logs/synth.time
	@rtlil=$(A1_SYNTH_WORK)/1_1_yosys_canonicalize.rtlil; \
	grep -q '$(A1_DESIGN)/rtl/cce_compare.sv' $$rtlil && grep -q '$(A1_DESIGN)/rtl/cce_ring_regs.sv' $$rtlil \
	  || { echo "$$rtlil names no file of the patched copy"; exit 1; }; \
	! grep -o 'src "[^"]*' $$rtlil | grep -v -q '$(A1_DESIGN)/rtl/' || { echo "$$rtlil names a frozen RTL file"; exit 1; }; \
	grep -q 'wire .dif_floor$$' $$rtlil || { echo "$$rtlil lacks the difference floor"; exit 1; }; \
	awk '/^module .cce_ring_regs/ {inside = 1} /^end$$/ {inside = 0} inside' $$rtlil | grep -A1 'connect .A .access_address$$' \
	  | grep -q 'connect .B 8.00000011$$' || { echo "$$rtlil decodes no ring address 0x03"; exit 1; }
	@cp $(A1_SYNTH_WORK)/1_2_yosys.v $@
	@grep -c "^ *sg13g2_" $@ | xargs printf "%s: %s standard cells\n" $@

.PHONY: a1-synth
a1-synth: build/fix/synth.v
