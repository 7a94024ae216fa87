set input 2_4_scan_replace
source flow/scripts/load.tcl

# supplies, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid: Metal1 rails and TopMetal1 straps, which are the block's pins
# Metal5 carries no core straps, because a strap of one net there blocks the
# stacked vias of the other net's rails below it and leaves them unfed.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins of every macro
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/2_5_pdn.odb
