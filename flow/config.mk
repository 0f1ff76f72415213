# ============================================================================
# config.mk : flow settings for ime_array in ASAP7
# ============================================================================

PROJECT_ROOT := $(or $(PROJECT_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..))

# ---------------------------------------------------------------- design
export PLATFORM         = asap7
export DESIGN_NAME      = ime_array
export DESIGN_NICKNAME  = ime_array

# RTL in the order that design.json lists it
export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
                            'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
                            $(PROJECT_ROOT)/design.json))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/func.sdc

export NUM_CORES        = 8

# ---------------------------------------------------------------- libraries
# LVT gives the flops and clock buffers, SLVT the fast logic.
export CORNER           = WC
export ASAP7_USE_VT     = LVT SLVT

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# The stock adder map and Yosys's own ABC pass give slow arithmetic at this
# size in ASAP7. ABC runs once, with the speed script.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0

# The platform's list plus DFFHQx4, which has no scan twin. Make passes this
# on its command line because the platform overwrites the variable.
SYNTH_DONT_USE          = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------------------------------------------------------- floorplan
# The core is sized for the final design, which grows from the synthesized
# cells by scan, the tree and repair. 377 rows at 4:1 give 41,445 um2 of
# core for 48.0% to 48.5% utilization, and 42,549 um2 of die.
CORE_ROWS               = 377
CORE_ASPECT             = 4
ROW_HEIGHT              = 0.27

# keep-outs in um: all round each macro, and on its pin side
MACRO_HALO              = 2
MACRO_PIN_HALO          = 6

# soft blockage between two facing pin keep-outs, for SRAM hold buffers
MACRO_CHANNEL           = 4

# ---------------------------------------------------------------- power
BUMP_PITCH              = 50

# ---------------------------------------------------------------- placement
PLACE_DENSITY           = 0.60

# The back end may use the scan flops and clock gates that synthesis may not.
BACKEND_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R

# ---------------------------------------------------------------- routing
MIN_ROUTING_LAYER       = M2
MAX_ROUTING_LAYER       = M7

# Repair rounds of the ECO stage on the routed database. 0 takes the routed
# database on unrepaired, for a pass to GDS and sign-off however dirty.
ECO_ROUNDS             ?= 1
