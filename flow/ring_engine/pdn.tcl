# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and upright TopMetal1 straps, which are also the partition's supply pins, and Metal5 straps below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9 -spacing 33.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# CORE METAL5 STRAPS
# Two pairs in the rows of each SRAM, beside the macro, where the SRAM grid's straps end (g2). Metal5 runs east-west
# like the rails, and a strap over a rail blocked that rail's via stacks to TopMetal1 (r1, PDN-0178 and PDN-0179),
# so each strap lies midway between two rails. The straps stay out of the channels, whose buses need Metal5: straps
# every 20 rows over the whole core overflowed them (g1, runs/ring_engine_g0.rst). With the placement of r47 the
# partition routed clean with them (r48); release 1.5's first start had not, on a placement that overflowed.
if { [info exists ::env(CORE_METAL5_STRAPS)] && $::env(CORE_METAL5_STRAPS) } {
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}
  set block [ord::get_db_block]
  set core_bottom [[$block getCoreArea] yMin]
  set row_height 3.78
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
    set first_row [expr { int(ceil(double([[$inst getBBox] yMin] - $core_bottom) / [ord::microns_to_dbu $row_height])) }]
    add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch [expr { 16 * $row_height }] \
      -offset [expr { ($first_row + 3.5) * $row_height }] -spacing [expr { 8 * $row_height - 1.8 }] -number_of_straps 2
  }
}

# SRAM GRID
# The SRAM supply pins run upright on Metal4; Metal5 straps over the macro cross every one of them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 37.8 -offset 8.0 -spacing 16.7
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
