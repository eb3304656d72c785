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

# The outline was fixed at RTL freeze from the first routed layout: cells of
# 0.603 mm2, taps of 0.063 mm2 and SRAMs of 2.276 mm2 (2.942 mm2) at 45% of
# the core give 6.54 mm2, or 3.616 x 1.808 mm at 2:1. On the site and row grid
# the core starts at (40.02, 46.24) and is 3616.06 um (7861 sites) by
# 1803.36 um (663 rows), the nearest height that keeps both SRAM tops in the
# routing-line window: the south tops lie 0.48 um and the north tops 0.40 um
# above a 6.9 um global routing line (664 or 665 rows give 3.12 and 5.84 um).
# The street between the SRAM rows is then 970.28 um high and each end of the
# columns 321.83 um wide. The port-0 channels lie outside the core: 46.24 um
# on the south and 43.52 um on the north, so the die is 3700 x 1893.12 um
# (7.005 mm2).
export DIE_AREA  = 0 0 3700 1893.12
export CORE_AREA = 40.02 46.24 3656.08 1849.6

export FOOTPRINT_TCL      = $(PROJECT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/post_floorplan.tcl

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

# The registers of the stream outputs stand in band regions along the east
# edge, each band beside the pins of PORT_REGISTER_BAND neighbouring ports and
# PORT_REGISTER_DEPTH um deep from the core edge. The input registers stay
# with their lanes: held at the west edge (run P-B), lane 3's registers lay
# 2.8 mm from its bucket flag read, which then missed setup at placement by
# 0.32 ns. PORT_REGISTER_INPUTS would name the input ports to hold.
export PORT_REGISTER_INPUTS  =
export PORT_REGISTER_OUTPUTS = pt*_out_* cand_out_*
export PORT_REGISTER_BAND    = 16
export PORT_REGISTER_DEPTH   = 40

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

# Each SRAM input off the street edge gets a buffer of its own at the mouth
# of its channel, after the floorplan.
export SRAM_CHANNEL_BUFFER  = sky130_fd_sc_hd__buf_16

# Extra length, in um, that a channel net counts for the gap that the north
# ports come down, so that pins up to that much nearer to it leave by the
# other side
export SRAM_PORT_GAP_PENALTY = 250

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals stay below met5, which carries the grid and meets the chip's straps.
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder builds both clocks from the placed layout, with the
# approved clock cells alone, in leaf clusters of up to CLOCK_LEAF_SIZE clock
# pins within CLOCK_LEAF_SPAN um, after flow/clock_builder.tcl has placed each
# clock gate at its registers' centroid and held the flip-flops in place.
# Leaves of 50 within 200 um reached 134.9 ps at the clock pins at tt, and
# leaves of 60 within 160 to 200 um 161 to 179 ps against 150; leaves of 40
# took up to 0.7 mW more (runs/clock_power.rst). The options that only the
# router takes come from the tools' include as CTS_TOOL_ARGS.
export CLOCK_LEAF_SIZE = 50
export CLOCK_LEAF_SPAN = 200
export CTS_ARGS = -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
                             sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_4 \
                             sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} \
                  -root_buf sky130_fd_sc_hd__clkbuf_16 $(CTS_TOOL_ARGS) -sink_clustering_enable \
                  -sink_clustering_size $(CLOCK_LEAF_SIZE) \
                  -sink_clustering_max_diameter $(CLOCK_LEAF_SPAN)

# Port delays follow the tree, so repair waits for the SDC to be read again
# behind it, in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT)/flow/clock_builder.tcl
export POST_CTS_TCL           = $(PROJECT)/flow/cts.tcl

# The hooks time both modes. SDC_FILE is gone by then, so the files go under
# names of their own.
export TIMING_SDC = $(SDC)
export SHIFT_SDC  = $(PROJECT)/constraints/shift.sdc

# Spare-cell groups for metal-only changes stand FIXED on a diamond lattice
# of SPARE_PITCH um over the rows (Senna-SPM specification, section 5.5). They
# are placed behind the clock tree, in its hook: placed before global
# placement, they moved the tree builder's result from 4.05 to 5.1 ns at ss
# and cost 2.1 mW at 75 MHz (runs M0 and M1). The plan lists every spare cell
# and its site for the spare check.
export SPARE_GROUP      = inv_2 inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 a21oi_2 o21ai_2 \
                          mux2_2 mux2_2 xor2_2 dfrtp_1 diode_2
export SPARE_TIE        = conb_1
export SPARE_PITCH      = 135
export SPARE_EDGE       = 25
export SPARE_REACH      = 150
export SPARE_PLAN       = $(WORK_HOME)/spare_plan.tsv

# Ports held constant in every mode, whose nets repair leaves alone, and the
# span in um above which their drivers get a drive of at least 8
export STATIC_PORTS     = scan_mode
export STATIC_NET_SPAN  = 150
export STATIC_NET_DRIVE = 8

# The buffer that a switching port gets where repair has folded its own into
# logic (flow/port_buffers.tcl), of the drive that the SDC gives the chip's
# drivers
export PORT_BUFFER      = sky130_fd_sc_hd__buf_4

# Repair estimates wires with the kit's typical values, and sign-off extracts
# the fast corner with minimum RC, so hold keeps 0.1 ns in hand.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN  = 0.1

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/antennas.tcl

# Capacity taken off each layer, in place of the platform's 0.2 on all. With
# 0.45 and 0.35 on met1 and met2 the window's compare logic overflowed; with
# these the global route has no overflow and detailed routing ends clean.
export ROUTING_ADJUSTMENTS = met1 0.25 met2 0.2 met3 0 met4 0

# The stock repair at this stage has no ratio margin, so the hook repairs
# instead.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export ANTENNA_DIODE                = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN         = 30

# Slew and capacitance margins, in percent, of the repair that follows the
# antenna repair. Estimated routes read lower than the extraction at ss, and
# the worst pins of the first routed layouts were 6% over the slew limit.
export FINAL_SLEW_MARGIN = 20
export FINAL_CAP_MARGIN  = 20

# Detailed routing starts only if setup slack in every scene is above this.
export ROUTE_SLACK_FLOOR = -0.2

# ------------------------------------------------------------------------------
# Detailed routing and fill
# ------------------------------------------------------------------------------

export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/stage_setup.tcl

export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
                    sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Metal fill to the kit's least densities
export USE_FILL = 1

# Static drop is sign-off's, so the final report skips it.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# A listed pin's driver takes the strongest drive of its family, and a load
# behind a port or a driver at its strongest gets this buffer.
export ECO_BUFFER = sky130_fd_sc_hd__buf_16
