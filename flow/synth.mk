# Design, libraries and synthesis settings

export DESIGN_NAME     = madanga
export DESIGN_NICKNAME = madanga
export PLATFORM        = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources, as listed in design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE      ?= $(PROJECT_DIR)/sdc/madanga_func.sdc

# Macros
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Corners: setup at slow, hold at fast, and synthesis at slow
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ABC's area script maps for delay and gives faster logic on this kit
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS     = sg13g2_IOPad*
