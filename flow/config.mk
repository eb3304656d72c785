# ==============================================================================
# config.mk    Layout settings of senna_spm, by flow stage
# ==============================================================================

PROJECT   := $(realpath $(dir $(DESIGN_CONFIG))..)
PDK_ROOT  ?= /opt/pdk
CELLS_DIR ?= $(PROJECT)/build/cells
NETLIST   ?= $(PROJECT)/build/synth/senna_spm.v
SDC       ?= $(PROJECT)/constraints/flow.sdc

export DESIGN_NAME     = senna_spm
export DESIGN_NICKNAME = senna_spm
export PLATFORM        = sky130hd
export NUM_CORES       = 8

SRAM          = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ------------------------------------------------------------------------------
# Netlist and corners
# ------------------------------------------------------------------------------

# Synthesis runs outside the flow, so its netlist stands in for 1_2_yosys.v.
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE            = $(SDC)

# The SRAM views are run-time copies: the LEF gains antenna gate areas and the
# Liberty loses the 0.04 ns pin slew limit that no cell meets (the SDC limits
# those pins instead). The SRAM has a typical view only, used at both corners.
export ADDITIONAL_LEFS = $(CELLS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(CELLS_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(SRAM_KIT_DIR)/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

export DONT_USE_CELLS = $(strip $(file < $(CELLS_DIR)/dont_use.txt))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline holds the placed cells, taps and SRAMs (2.85 mm2 at a window
# depth of 24) at 45% of the core. The core starts on the site and row grid at
# (40.02, 46.24) and ends at (3975.78, 1656.48), so it is 3935.76 um
# (8556 sites) by 1610.24 um (592 rows). The SRAMs sit flush with its north
# and south edges, which puts the top edge of both rows 0.48 um above a
# 6.9 um global routing line and leaves a street of 777.16 um between them.
# The margins outside the core on the north (43.52 um) and south (46.24 um)
# are the SRAMs' port-0 channels.
export DIE_AREA  = 0 0 4020 1700
export CORE_AREA = 40.02 46.24 3975.78 1656.48

export FOOTPRINT_TCL      = $(PROJECT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_insert.tcl

# SRAM columns 80 um apart for the side pins of both ports. The halo is 40 um
# beside the SRAMs, which empties the gaps and leaves the same channel at the
# west and east ends, and 5 um towards the street for access to the port-1
# pins. The tops must lie 0.4 to 1.6 um above a 6.9 um global routing line.
export SRAM_MASTER      = $(SRAM)
export SRAM_COLUMN_GAP  = 80
export MACRO_PLACE_HALO = 40 5
export SRAM_GRID_STEP   = 6.9
export SRAM_TOP_WINDOW  = 0.4 1.6
export GAP_MOUTH_DEPTH  = 20

# Pins of the west and east edges run along met3, those of the north edge
# along met2.
export PIN_LAYER_SIDES = met3
export PIN_LAYER_NORTH = met2

export PDN_TCL = $(PROJECT)/flow/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Rows cover only the street and the two ends, so the density is that of the
# logic there, not of the core.
export PLACE_DENSITY = 0.50

# Eight chains stitched by location after global placement. Within a chain
# the flops are taken in 40 um columns from west to east.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export SCAN_CHAINS           = 8
export SCAN_COLUMN_WIDTH     = 40

# conb_1 beside some cells breaks npc.2 in the kit's rules.
export PRE_DETAIL_PLACE_TCL = $(PROJECT)/flow/padding.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals stay below met5, which carries the grid and meets the chip's straps.
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
