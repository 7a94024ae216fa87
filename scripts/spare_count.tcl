foreach variable {BASE_DB ECO_DB} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    error "$variable must name a database"
  }
}
set spare_limit 30
if {[info exists ::env(SPARE_LIMIT)] && $::env(SPARE_LIMIT) ne ""} {
  set spare_limit $::env(SPARE_LIMIT)
}
if {![string is integer -strict $spare_limit]} {
  error "SPARE_LIMIT must be a whole number"
}

set report_lines {}
proc say {text} {
  global report_lines
  puts $text
  lappend report_lines $text
}

set failures 0
proc fail {text} {
  global failures
  say "FAIL $text"
  incr failures
}

# placement and pin connections of every instance, by name
proc snapshot {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set places [dict create]
  set wiring [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    dict set wiring $name [lsort -stride 2 -index 0 $pins]
  }
  set nets [lmap net [$block getNets] {$net getName}]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbDatabase_destroy $database
  return [list $places $wiring $nets $dbu]
}

set started [clock milliseconds]
lassign [snapshot $::env(BASE_DB)] base_places base_wiring base_nets dbu
lassign [snapshot $::env(ECO_DB)] eco_places eco_wiring eco_nets eco_dbu
if {$dbu != $eco_dbu} {
  error "database units differ: $dbu and $eco_dbu per um"
}
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
say "base $::env(BASE_DB)"
say "eco  $::env(ECO_DB)"
say [format "%d and %d instances read in %.1f s" [dict size $base_places] [dict size $eco_places] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
say ""

proc kind {name master} {
  if {![string match spare_* $name]} { return other }
  if {[regexp {^sg13g2_s?(df|dl[hl])} $master]} { return flop }
  if {[string match sg13g2_tie* $master]} { return tie }
  return gate
}

# instances added or removed
foreach name [dict keys $base_places] {
  if {![dict exists $eco_places $name]} {
    fail "removed $name [lindex [dict get $base_places $name] 0]"
  }
}
foreach name [dict keys $eco_places] {
  if {![dict exists $base_places $name]} {
    fail "added $name [lindex [dict get $eco_places $name] 0]"
  }
}

# Every cell stays where it is, spares included, since a moved or swapped
# cell changes the base layers. A status change alone is only listed.
set status_changes 0
set rewired {}
dict for {name base_place} $base_places {
  if {![dict exists $eco_places $name]} continue
  set eco_place [dict get $eco_places $name]
  lassign $base_place base_master base_x base_y base_orient base_status
  lassign $eco_place eco_master eco_x eco_y eco_orient eco_status
  if {$base_master ne $eco_master} {
    fail "resized $name $base_master -> $eco_master"
  }
  if {$base_x != $eco_x || $base_y != $eco_y || $base_orient ne $eco_orient} {
    fail "moved $name $base_master ([um $base_x], [um $base_y] um, $base_orient) ->\
      ([um $eco_x], [um $eco_y] um, $eco_orient)"
  }
  if {$base_status ne $eco_status} {
    say "status $name $base_master $base_status -> $eco_status"
    incr status_changes
  }
  if {[dict get $base_wiring $name] ne [dict get $eco_wiring $name]} {
    lappend rewired $name
  }
}
say "instances with a new placement status: $status_changes"
say ""

# rewired instances, pin by pin
set pin_changes [dict create]
set counts [dict create flop 0 gate 0 tie 0 other 0]
foreach name [lsort $rewired] {
  set master [lindex [dict get $eco_places $name] 0]
  set base_pins [dict get $base_wiring $name]
  set eco_pins [dict get $eco_wiring $name]
  set changes {}
  foreach pin [lsort -unique [concat [dict keys $base_pins] [dict keys $eco_pins]]] {
    set old [expr {[dict exists $base_pins $pin] ? [dict get $base_pins $pin] : "-"}]
    set new [expr {[dict exists $eco_pins $pin] ? [dict get $eco_pins $pin] : "-"}]
    if {$old ne $new} {
      lappend changes $pin $old $new
    }
  }
  dict set pin_changes $name $changes
  set group [kind $name $master]
  dict incr counts $group
  say [format "%-6s %-28s %-20s %s" $group $name $master \
    [join [lmap {pin old new} $changes {string cat "$pin $old -> $new"}] ", "]]
}
if {$rewired eq ""} {
  say "no instance rewired"
}
say ""

# nets by name, to help write the change list
set base_net_set [dict create]
foreach net $base_nets { dict set base_net_set $net 1 }
set eco_net_set [dict create]
foreach net $eco_nets { dict set eco_net_set $net 1 }
set added_nets [lsort [lmap net $eco_nets {if {[dict exists $base_net_set $net]} continue; set net}]]
set removed_nets [lsort [lmap net $base_nets {if {[dict exists $eco_net_set $net]} continue; set net}]]
proc first_of {names} {
  set shown 50
  return [string trim "[llength $names] [lrange $names 0 $shown-1][expr {[llength $names] > $shown ? { ...} : {}}]"]
}
say "nets added: [first_of $added_nets]"
say "nets removed: [first_of $removed_nets]"
say ""

proc tally {title names} {
  global eco_places spare_limit
  set counts [dict create flop 0 gate 0 tie 0]
  set listed {}
  foreach name $names {
    set master [lindex [dict get $eco_places $name] 0]
    dict incr counts [kind $name $master]
    lappend listed "$name $master"
  }
  set used [llength $names]
  say [format "%s: %d spare cells used (%d flops, %d gates, %d tie cells), limit under %d" $title $used \
    [dict get $counts flop] [dict get $counts gate] [dict get $counts tie] $spare_limit]
  foreach line $listed {
    say "  $line"
  }
  if {$used >= $spare_limit} {
    fail "$title uses $used spare cells, the limit is under $spare_limit"
  }
}

set used_spares [lmap name [lsort $rewired] {
  if {[string match spare_* $name]} { set name } else continue
}]
say [format "rewired: %d spare flops, %d spare gates, %d spare tie cells, %d other cells" \
  [dict get $counts flop] [dict get $counts gate] [dict get $counts tie] [dict get $counts other]]

# Every spare is charged to each change whose nets its rewired pins touch,
# old or new, so a spare shared by two changes counts in both.
if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
  set stream [open $::env(ECO_NETS)]
  set change_lines [split [read $stream] "\n"]
  close $stream
  set charged [dict create]
  foreach line $change_lines {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq "" || [string index [lindex $words 0] 0] eq "#"} continue
    set change [lindex $words 0]
    if {[llength $words] < 2} {
      fail "change $change lists no nets"
    }
    set change_nets [dict create]
    foreach net [lrange $words 1 end] {
      if {![dict exists $eco_net_set $net] && ![dict exists $base_net_set $net]} {
        fail "change $change names net $net, which neither database has"
      }
      dict set change_nets $net 1
    }
    set members {}
    foreach name $used_spares {
      foreach {pin old new} [dict get $pin_changes $name] {
        if {[dict exists $change_nets $old] || [dict exists $change_nets $new]} {
          lappend members $name
          dict set charged $name 1
          break
        }
      }
    }
    say ""
    tally "change $change" $members
  }
  foreach name $used_spares {
    if {![dict exists $charged $name]} {
      fail "spare $name is rewired but on no net of any change"
    }
  }
} else {
  say ""
  tally "all changes" $used_spares
}

say ""
set verdict [expr {$failures ? "FAIL" : "PASS"}]
say [format "%s metal-only comparison, %d failure(s), %.1f s" $verdict $failures \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
  file mkdir [file dirname $::env(SPARE_REPORT)]
  set stream [open $::env(SPARE_REPORT) w]
  puts $stream [join $report_lines "\n"]
  close $stream
}
if {$failures} {
  error "$failures failure(s) comparing $::env(ECO_DB) with $::env(BASE_DB)"
}
