# ==============================================================================
# pdn.tcl    Power grid of rails, street straps and SRAM rings
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The met5 straps are the block's supply pins, which the chip's straps meet.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.60 -offset 13.80
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Each SRAM carries its own met3 and met4 ring. The met5 straps cross it and
# drop onto the ring's met4 sides. The halo keeps the core's met4 straps off
# the SRAMs, whose inner met4 they would short, and out of the gaps and
# channels, which hold no rows.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
