export DESIGN_NAME = hsc
export DESIGN_NICKNAME = hsc
export PLATFORM = sky130hd

ifndef HSC_ROOT
export HSC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
export HSC_BUILD ?= $(HSC_ROOT)/build/flow
export HSC_DESIGN_JSON ?= $(HSC_ROOT)/design.json
HSC_VIEWS = $(HSC_BUILD)/views
KIT = $(PDK_ROOT)/sky130A/libs.ref
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# SOURCES
export VERILOG_FILES = $(addprefix $(HSC_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HSC_DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HSC_ROOT)/flow/flow.sdc

# VIEWS
# The SRAM Liberty and LEF are run-time copies: no 0.04 ns slew limit on address and mask pins, and antenna
# gate area on every input pin.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(HSC_VIEWS)/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(HSC_VIEWS)/$(sram)_TT_1p8V_25C_slow.lib)
# Hold is repaired at all three sign-off corners, so the typical one is a flow corner too.
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(foreach sram,$(SRAMS),$(HSC_VIEWS)/$(sram)_TT_1p8V_25C_typ.lib)
export FAST_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(foreach sram,$(SRAMS),$(HSC_VIEWS)/$(sram)_TT_1p8V_25C_fast.lib)

# REPORTS
# The stock metrics report power after every stage, which took over a quarter of an hour after the tree.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
# Map at the slow corner, so that ABC's delay target means the sign-off clock.
override export LIB_FILES := $(SLOW_LIB_FILES)
include $(HSC_BUILD)/cells/dont_use.mk
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The multipliers' carry-save rows go to the kit's full-adder cells before flattening. Every $add keeps the
# parallel-prefix map, because extract_fa over the flat design rebuilds carry-propagate adders as ripple chains.
export SYNTH_CANONICALIZE_TCL = $(HSC_ROOT)/flow/synth_fa.tcl

# FLOORPLAN
# The frozen outline of the specification (Sizes): 3,665 x 2,443 um for 46% over the L.
export DIE_AREA = 0 0 3665 2443
export CORE_AREA = 10.12 10.88 3654.88 2432.12
export PRE_FLOORPLAN_TCL = $(HSC_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(HSC_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HSC_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(HSC_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(HSC_ROOT)/flow/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HSC_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(HSC_ROOT)/flow/pins.tcl
# Pins on the outer edges stand at least 10 um apart. Packed at the track pitch, the APB inputs' buffers
# crowded the west edge and took the detailed router 27 iterations to clear (run F1).
export PLACE_PINS_ARGS = -min_distance 10
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0

export PRE_DETAIL_PLACE_TCL = $(HSC_ROOT)/flow/conb_padding.tcl

# LATER STAGES
# Kept in files of their own, so that a change there restarts the flow from the stage that reads it.
include $(HSC_ROOT)/flow/config_cts.mk
include $(HSC_ROOT)/flow/config_route.mk

# LAYERS
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
