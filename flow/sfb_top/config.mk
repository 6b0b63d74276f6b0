# ============================================================================
# config.mk
# ORFS synthesis settings of the top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR      ?= $(PROJECT_ROOT)/rtl
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

# ============================================================================
# Design
# ============================================================================

export PLATFORM           = asap7
export DESIGN_NAME        = sfb_top
export DESIGN_NICKNAME    = sfb_top
export SYNTH_HDL_FRONTEND = slang

# The package first, then every module. The partitions are hardened, so
# they stay black boxes here.
export VERILOG_FILES    = $(RTL_DIR)/sfb_pkg.sv \
                          $(filter-out $(RTL_DIR)/sfb_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_BLACKBOXES = sfb_partition
export SDC_FILE         = $(PROJECT_ROOT)/flow/constraints/sfb_top.func.sdc

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_32x46.lib

# ============================================================================
# Synthesis
# ============================================================================

# The slow corner sets the mapping. RVT comes first, so flops and clock
# buffers are RVT, as SDFHx1_ASAP7_75t_R is.
export CORNER                 = WC
export ASAP7_USE_VT          ?= RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 943

# The stock adder map and ABC speed script gave slow logic on this kit.
export ADDER_MAP_FILE :=
export ABC_AREA        = 1
export SYNTH_ARGS      = -noabc
