# Gorlitz-SAB flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM = asap7
export DESIGN_NAME = gorlitz_sab
export DESIGN_NICKNAME = gorlitz_sab

# sources
# rtl/files.f lists the synthesis sources in order, one path a line from the
# repository root. Without it, the package comes first and rtl/macros/ (the
# simulation models of the SRAMs) stays out.
ifneq ($(wildcard $(ROOT_DIR)/rtl/files.f),)
RTL_FILES := $(addprefix $(ROOT_DIR)/,$(filter-out rtl/macros/%,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ROOT_DIR)/rtl/files.f | grep -v '^[-+]')))
else
RTL_FILES := $(ROOT_DIR)/rtl/gorlitz_pkg.sv $(filter-out %/gorlitz_pkg.sv,$(sort $(wildcard $(ROOT_DIR)/rtl/*.sv)))
endif
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc

# macros
MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
# Synthesis maps at the slow corner. The macros have one typical view, which
# both corners read (the SDC derates it).
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# threshold voltages
# LVT comes first, so it gives the flops, the clock buffers, the taps and the
# tie cells. SLVT serves only where ABC or repair needs it.
export ASAP7_USE_VT = LVT RVT SLVT

# cells kept out of synthesis and repair
# The platform's list, which also bars the HB delay cells (named *xp*), plus
# DFFHQx4, which has no scan twin. The SDFH and ICG cells enter only by
# script or by instance. The post-CTS hook frees the HB cells for hold
# repair alone. The platform sets this list with '=', so it needs override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis
# ABC maps for the clock with the stock script. The adder map's full and half
# adders (FAx1, HAxp5) are slow, so Yosys keeps its own adders, and -noabc
# leaves mapping to the final ABC pass alone.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Register arrays and state machines keep their RTL names and encodings, so
# that sign-off pairs each flip-flop with its RTL register by name.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_names.tcl

# floorplan, placement, clock tree and routing
# Kept apart, so that a change there leaves the synthesis stamp alone.
include $(FLOW_DIR)/layout.mk
