set input $::env(FLOW_CI_STAGE)
source flow/scripts/load.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints that name nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {STA-\d+.*(not found|no valid objects|matches no)} $line]} {
    fail "constraint: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops, outputs without a delay
estimate_parasitics -placement
foreach problem [sta::check_timing_cmd 0 1 0 1 1 1 0] {
  fail "timing: [lindex $problem 0]"
  foreach object [lrange $problem 1 10] {
    puts "  $object"
  }
}

# macros placed, fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
        min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# every supply pin on its net, and both nets whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not on rows before legalization, so the grid is checked as a
# network here and each cell by its logical supply pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

if {$failures} {
  error "$failures CI check(s) failed on $input"
}
puts "CI checks passed on $input"
