# ORFS settings for Waterbuck-DPC synthesis

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export PLATFORM    = asap7
export DESIGN_NAME = waterbuck_dpc

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE       = $(PROJECT_DIR)/constraints/waterbuck_dpc_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Libraries
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Macros
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Mapping
# The stock adder map (FAx1, HAxp5) and abc inside synth give slow adders at
# this clock, so both are left out and the final abc pass maps for delay.
# -nordff keeps memory_dff from folding u_pwb.u_desc.waiting_read into the read
# port, which would leave an unnamed copy of that register beside the kept one.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -nofsm -nordff
export SYNTH_HIERARCHICAL = 0

# registers are not merged (flow/synth_keep.tcl)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl
