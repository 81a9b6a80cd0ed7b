source [file join [file dirname [info script]] common.tcl]
read_db [file join $build 2_floorplan.odb]

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring sits outside the core and takes the current of the core supply pads on both top
# metals. TopMetal1 straps run north-south, TopMetal2 straps east-west, and every Metal1 rail
# meets each TopMetal1 strap in a via stack.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(CORE_RING_WIDTH) -spacings $::env(CORE_RING_SPACING) \
  -core_offsets $::env(CORE_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset [expr {$::env(STRAP_PITCH) / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset [expr {$::env(STRAP_PITCH) / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# An SRAM has its supplies as Metal4 columns (VDD!, VDDARRAY!, VSS!) over its full height.
# Metal5 stripes cross them and reach up to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRIPE_WIDTH) \
  -pitch $::env(MACRO_STRIPE_PITCH) -offset [expr {$::env(MACRO_STRIPE_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db [file join $build 3_pdn.odb]
