# Synthesis settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_COPY = $(PROJECT_ROOT)/build/platform
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Design
export DESIGN_NAME = bootstrap_detector
export DESIGN_NICKNAME = bootstrap_detector
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/bootstrap_detector_flow.sdc

# SRAM views, run-time copies made by flow/platform/make_views.tcl
SRAM_LIBS = $(PLATFORM_COPY)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $(PLATFORM_COPY)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(PLATFORM_COPY)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(PLATFORM_COPY)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Keep module boundaries
# Register names then keep their module path, which the scan stitcher needs to find synchronizer stages.
export SYNTH_HIERARCHICAL = 1

# Map for delay
# ABC's area script maps for delay, and the stock adder map gave ripple chains 10 ns over the period at ss.
# Skipping ABC inside Yosys's own synth pass as well was 1.5 ns faster before placement, but gave 137,000 logic cells against the specification's ceiling of 120,000.
# ABC maps with the typical library, so its target is the ss period scaled by the ss to tt delay ratio of about 2.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 6000

# Allow the twiddle tables
# They are constant 512-entry tables that map to logic; the stock 4096-bit limit is meant to catch RAMs left out of the SRAMs.
export SYNTH_MEMORY_MAX_BITS = 8192

# Keep enable flops out
# Their scan twin, sedfxtp, costs 0.39 ns on every path at ss against 0.18 ns for sdfxtp.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Map small arrays word by word and keep equal registers apart, so that each register keeps its own flip-flop and name
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_arrays.tcl

# Run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
