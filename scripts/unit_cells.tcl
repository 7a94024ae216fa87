yosys -import

set root [file normalize [file join [file dirname [info script]] ..]]
set build [file normalize [expr {[info exists ::env(UNIT_CELLS_BUILD)] ? $::env(UNIT_CELLS_BUILD) : "$root/build/unit_cells"}]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set top rxeq
file mkdir $build

# The ABC target and the SRAM list are read from the flow's own settings so
# that the two runs cannot drift apart.
set config [read [open $root/flow/config.mk]]
if {![regexp {ABC_CLOCK_PERIOD_IN_PS\s*=\s*(\d+)} $config -> abc_period] ||
    ![regexp {SRAM_MACROS\s*=\s*((?:[^\n\\]*\\\n)*[^\n]*)} $config -> macro_text]} {
  error "unit-cells: cannot read ABC_CLOCK_PERIOD_IN_PS or SRAM_MACROS from flow/config.mk"
}
set macros [string map {\\ ""} $macro_text]

# slow corner libraries, as LIB_FILES of the flow
set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  lappend libs $sram_dir/${macro}_slow_1p08V_125C.lib
}
foreach file $libs {
  if {![file readable $file]} { error "unit-cells: missing library $file" }
}
set lib_args {}
foreach file $libs { lappend lib_args -liberty $file }
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use_args -dont_use $cell
}

# read
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libs
set rtl [list $root/rtl/rxeq_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {[file tail $file] ne "rxeq_pkg.sv"} { lappend rtl $file }
}
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
  {*}$rtl $platform/cells_clkgate.v]
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# units
# slang gives every instance a module of its own, so a kept module is one unit
set units {}
foreach path [tee -q -s result.string select -list $top/c:u_*] {
  set instance [lindex [split $path /] end]
  set modules [tee -q -s result.string select -list-mod $top/c:$instance %M]
  if {[llength $modules] != 1} { error "unit-cells: no single module for $instance" }
  set module [lindex $modules 0]
  if {[rtlil::has_attr -mod $module liberty_cell]} continue
  if {[regexp {[][*?]} $module]} { error "unit-cells: module name $module cannot be selected" }
  setattr -mod -set keep_hierarchy 1 $module
  lappend units $instance $module
}
if {[llength $units] == 0} { error "unit-cells: no unit instances under $top" }

# synthesis as the flow runs it, flattened below each unit
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$extra_map
synth -top $top -run fine: {*}$extra_map
chformal -remove
delete t:\$print
opt -purge
techmap -map $platform/cells_latch.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
  -constr $build/abc.constr -D $abc_period

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -q -o $build/unit_stat.txt stat -top $top {*}$lib_args

# counts
# Buffers and delay cells are left out because the floorplan removes them
# (REMOVE_ABC_BUFFERS), and flops are the cells that the flow names *_reg.
set cell_types [tee -q -s result.string select -list-mod =A:liberty_cell]
proc add_cells {countsVar type count} {
  upvar 1 $countsVar counts
  if {![rtlil::has_attr -mod $type area]} { error "unit-cells: no area for $type" }
  if {[string match RM_* $type]} {
    dict incr counts macros $count
  } elseif {[string match sg13g2_buf_* $type] || [string match sg13g2_dlygate* $type]} {
    dict incr counts buffers $count
  } else {
    dict incr counts logic $count
    dict set counts area [expr {[dict get $counts area] + $count * [rtlil::get_attr -string -mod $type area]}]
    if {[string match sg13g2_*df* $type]} { dict incr counts flops $count }
  }
}

proc module_counts {module {submodules {}}} {
  global cell_types
  set counts [dict create instances 1 logic 0 flops 0 buffers 0 macros 0 area 0.0]
  foreach type $cell_types {
    set count [llength [tee -q -s result.string select -list $module/t:$type]]
    if {$count > 0} { add_cells counts $type $count }
  }
  foreach child [tee -q -s result.string select -list-mod $module/c:* %M =A:liberty_cell %d] {
    if {$child ni $submodules} { error "unit-cells: $module still holds module $child" }
  }
  return $counts
}

proc add_counts {rowsVar row counts} {
  upvar 1 $rowsVar rows
  if {![dict exists $rows $row]} {
    dict set rows $row $counts
  } else {
    dict for {key value} $counts { dict set rows $row $key [expr {[dict get $rows $row $key] + $value}] }
  }
}

# reset synchronizers are one row
set rows [dict create]
foreach {instance module} $units {
  set row [expr {[string match *_reset_sync $instance] ? "reset synchronizers" : $instance}]
  add_counts rows $row [module_counts $module]
}
add_counts rows "top level" [module_counts $top [dict values $units]]
set totals [dict create]
dict for {row counts} $rows { add_counts totals total $counts }
if {[dict get $totals total logic] == 0 || [dict get $totals total flops] == 0} {
  error "unit-cells: no logic cells or flops were counted"
}

# the flow's flat synthesis, from its statistics report
if {[info exists ::env(UNIT_CELLS_FLAT_STAT)]} {
  set counts [dict create instances - logic 0 flops 0 buffers 0 macros 0 area 0.0]
  set types 0
  foreach line [split [read [open $::env(UNIT_CELLS_FLAT_STAT)]] \n] {
    if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count type] && $type in $cell_types} {
      add_cells counts $type $count
      incr types
    }
  }
  if {$types == 0} { error "unit-cells: no cell counts in $::env(UNIT_CELLS_FLAT_STAT)" }
  dict set totals "flat synthesis" $counts
}

# table, largest unit first
set order {}
foreach entry [lsort -integer -decreasing -index 0 [lmap row [dict keys $rows] {list [dict get $rows $row logic] $row}]] {
  lappend order [lindex $entry 1]
}
set text [open $build/unit_cells.txt w]
set csv [open $build/unit_cells.csv w]
set format "%-22s %9s %11s %10s %12s %7s %9s"
puts $text [format $format unit instances "logic cells" flip-flops "area (um2)" macros buffers]
puts $csv "unit,instances,logic_cells,flops,area_um2,macros,buffers"
foreach row [concat $order [dict keys $totals]] {
  set counts [expr {[dict exists $rows $row] ? [dict get $rows $row] : [dict get $totals $row]}]
  set fields [list $row [dict get $counts instances] [dict get $counts logic] [dict get $counts flops] \
    [format %.0f [dict get $counts area]] [dict get $counts macros] [dict get $counts buffers]]
  puts $text [format $format {*}$fields]
  puts $csv [join $fields ,]
}
close $text
close $csv
puts [read [open $build/unit_cells.txt]]
