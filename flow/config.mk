# DESIGN
export DESIGN_NAME = forssa_cce
export DESIGN_NICKNAME = forssa_cce
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
REF_PERIODS ?= 2
export FLOW_VARIANT = ref$(REF_PERIODS)

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json')).get('inc') or []))"))
export VERILOG_TOP_PARAMS = REF_PERIODS $(REF_PERIODS)
export SDC_FILE = $(PROJECT_DIR)/constraints/forssa_cce_func.sdc

# MACROS
SRAM_NAMES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# CORNERS
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7250
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_MODULES =
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
