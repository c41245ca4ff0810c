# kelvin_slice synthesis in ORFS; floorplan onwards runs in flow/scripts

KELVIN_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = kelvin_slice
export DESIGN_NICKNAME = kelvin_slice
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(KELVIN_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(KELVIN_ROOT)/rtl/slice/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(KELVIN_ROOT)/constraints/kelvin_slice.func.sdc

# memories
MEMORIES = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# libraries and corner
# LVT maps the logic and the flops, SLVT is there for the critical paths.
# RVT is loaded only for the clock-gate wrapper's ICGx1_ASAP7_75t_R; the
# make command line puts every other RVT cell in DONT_USE_CELLS.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC

# mapping
# The stock adder map (FAx1, HAxp5) is slow at SS, so adders go through ABC.
export ADDER_MAP_FILE =
export ABC_AREA       = 1
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
