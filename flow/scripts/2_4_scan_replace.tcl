set input 2_3_pins
source flow/scripts/load.tcl

# every flop becomes its scan twin, chains are stitched after placement
scan_replace

# scan enable reaches every flop now, scan inputs wait for the stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} continue
  if {![string match sg13g2_sdf* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  incr scan_flops
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne "NULL"} { $enable disconnect }
  $enable connect $scan_enable
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan flops: $scan_flops"

write_db $build/2_4_scan_replace.odb
