# ----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for raglan_einj
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME             = raglan_einj
export DESIGN_NICKNAME         = raglan_einj
export PLATFORM                = asap7
export PLATFORM_DIR            = $(PROJECT_ROOT)/build/platform/asap7_m7

# Sources from design.json
export VERILOG_FILES           = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
                                 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                                $(PROJECT_ROOT)/design.json))
export SDC_FILE                = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND      = slang

# ============================================================================
# Macros
# ============================================================================

MACRO_NAMES                    = fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS         = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS         = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Macros without GDS
export GDS_ALLOW_EMPTY         = fake.*

# ============================================================================
# Synthesis
# ============================================================================

# LVT is listed first, so that flops and clock buffers map to LVT at the
# slow corner. SLVT is loaded but barred from mapping by DONT_USE_CELLS in
# the Makefile, which leaves it to timing repair.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The stock full-adder map and the ABC pass inside synth are left out, and
# ABC runs once with the speed script. Both gave slow adders and comparators
# at this size.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# Each unit is kept as a module, so that cell names carry their unit and
# identical lane registers are not merged across lanes.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export SKIP_REPORT_METRICS     = 1
