# kelvin_sce synthesis in ORFS, with the slice as a black box

KELVIN_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = kelvin_sce
export DESIGN_NICKNAME = kelvin_sce
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(KELVIN_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(KELVIN_ROOT)/rtl/slice/*.sv)) \
                        $(sort $(wildcard $(KELVIN_ROOT)/rtl/spine/*.sv)) \
                        $(KELVIN_ROOT)/rtl/kelvin_sce.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = kelvin_slice
export SDC_FILE = $(KELVIN_ROOT)/constraints/kelvin_sce.func.sdc

# The memory wrappers are read with the slice's RTL, so the memories are
# named as library cells here too and stay black boxes.
MEMORIES = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# libraries and corner, as for the slice
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC

# mapping
export ADDER_MAP_FILE =
export ABC_AREA       = 1
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
