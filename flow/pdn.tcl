# Power grid: TopMetal ring and mesh, Metal5 straps over the SRAMs, Metal1 rails
#
# Sized for a 2% drop per rail (24 mV) at 1.25 times full load. Full load is not known
# yet and is taken as 60 mW at 1.2 V, so 62.5 mA per rail. Between pads 1,680 um apart
# on the ring, the ring drops about 6 mV, the mesh about 2 mV and the rails under 0.1 mV.

# Supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core ring in the 40 um between the core and the pads, fed by the ten core pads.
# The two rings stand 5 um apart, because TopMetal2 lines wider than 5 um need 5 um
# where they run side by side for over 50 um.
define_pdn_grid -name {core_grid} -voltage_domains {CORE}
add_pdn_ring -grid {core_grid} -layers {TopMetal1 TopMetal2} -widths {12.0} -spacings {5.0} \
    -core_offsets {5.0} -connect_to_pads

# Rails and mesh. Mesh straps stay under 5 um wide to keep clear of that rule.
add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width {4.0} -spacing {33.8} -pitch {75.6} \
    -offset {13.6} -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width {4.0} -spacing {33.8} -pitch {75.6} \
    -offset {13.6} -extend_to_core_ring
add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core_grid} -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4 (VDD! and VDDARRAY! each over part of the
# height, VSS! over all of it). Horizontal Metal5 straps at a 20 um pitch cross every
# one of them and rise to the TopMetal1 mesh.
define_pdn_grid -name {sram_grid} -macro -cells {RM_IHPSG13_.*} -voltage_domains {CORE} \
    -halo {5.0 5.0 5.0 5.0} -grid_over_boundary
add_pdn_stripe -grid {sram_grid} -layer {Metal5} -width {2.0} -spacing {8.0} -pitch {20.0} \
    -offset {5.0}
add_pdn_connect -grid {sram_grid} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_grid} -layers {Metal5 TopMetal1}
