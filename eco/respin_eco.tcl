set start_time [clock seconds]
set base $::env(FLOW_BUILD)
set respin $::env(RESPIN_FLOW)
set threads $::env(FLOW_THREADS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $threads
file mkdir $respin/reports

read_db $base/6_final.odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set block [ord::get_db_block]

source flow/scripts/eco_route.tcl
source eco/respin_find.tcl

set report_lines {}
proc say {text} {
  puts $text
  lappend ::report_lines $text
}

proc find_register {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "register $name is not in the base database"
}

proc register_output {name} {
  set net [[[find_register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "register $name drives no net"
  }
  return $net
}

proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [sequential_inst $inst]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the base database"
  }
  return [$bterm getNet]
}

# an input port's net, or the net of the one buffer behind it
proc port_signal {name} {
  set net [port_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    foreach output [[[lindex $loads 0] getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [identity_cell [$output getNet]] eq "buffer"} {
        return [$output getNet]
      }
    }
  }
  return $net
}

proc required {title net {inverse 0}} {
  if {$net eq "NULL"} {
    error "$title: no net of the base database has this function"
  }
  say [format "  %-26s %s%s" $title [$net getName] [expr {$inverse ? " (complement)" : ""}]]
  return $net
}

proc found {title search} {
  lassign $search net inverse
  required $title $net $inverse
  return $search
}

# a found net in true polarity, through a spare inverter where only its
# complement exists
proc true_net {change search name} {
  lassign $search net inverse
  if {!$inverse} {
    return $net
  }
  set gate [take_spare $change inverter [list [net_place $net]]]
  join_pin $change $gate A $net
  return [drive $change $gate Y $name]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_place {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver and no port"
}

proc um {value} {
  format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# spare groups and their free cells
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_(nand|nor|inverter|ao21|mux|xor|flop_\d)$} [$inst getName] - group kind]} continue
  regsub {_\d$} $kind {} kind
  if {$kind eq "flop"} {
    set free [expr {[[$inst findITerm D] getNet] eq [$block findNet ${group}_low]
                    && [[$inst findITerm RESET_B] getNet] eq [$block findNet ${group}_high]}]
  } else {
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}
foreach kind {nand nor inverter ao21 mux xor flop} {
  if {![dict exists $spares $kind]} {
    error "no free spare of kind $kind"
  }
}
say "free spares: [join [lmap {kind cells} $spares {string cat $kind " " [llength $cells]}] {, }]"

# outlines of the groups and the wires over them
set ::group_boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] - group]} continue
  set box [$inst getBBox]
  set outline [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
  if {[dict exists $group_boxes $group]} {
    lassign [dict get $group_boxes $group] x1 y1 x2 y2
    set outline [list [expr {min($x1, [lindex $outline 0])}] [expr {min($y1, [lindex $outline 1])}] \
      [expr {max($x2, [lindex $outline 2])}] [expr {max($y2, [lindex $outline 3])}]]
  }
  dict set group_boxes $group $outline
}
index_spare_shapes $group_boxes

# Every pin on a group's tie nets is reached again once they are rerouted,
# and so is every pin of the cell taken.
proc spare_open {inst} {
  regexp {^(spare_\d+)_} [$inst getName] - group
  if {$group in $::avoided_groups} {
    return 0
  }
  set block [ord::get_db_block]
  set ties [list ${group}_low ${group}_high]
  if {![dict exists $::open_groups $group]} {
    set open 1
    foreach name $ties {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && ![pin_open $group $iterm $ties]} {
          set open 0
        }
      }
    }
    dict set ::open_groups $group $open
  }
  if {![dict get $::open_groups $group]} {
    return 0
  }
  set ignore $ties
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend ignore [[$iterm getNet] getName]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && ![pin_open $group $iterm $ignore]} {
      return 0
    }
  }
  return 1
}
set ::open_groups [dict create]

# groups whose pins the router failed to reach on an earlier attempt
set ::avoided_groups {}
if {[info exists ::env(RESPIN_AVOID_GROUPS)]} {
  set ::avoided_groups $::env(RESPIN_AVOID_GROUPS)
}

# A group already in use is preferred within this distance, because each
# group taken has its tie nets rerouted.
set ::used_groups [dict create]
set ::group_bonus 60000
if {[info exists ::env(RESPIN_GROUP_BONUS)] && $::env(RESPIN_GROUP_BONUS) ne ""} {
  set ::group_bonus [expr {round($::env(RESPIN_GROUP_BONUS) * [$block getDbUnitsPerMicron])}]
}
set ::passed_over 0

# The nearest free spare of a kind to the centre of the given places whose
# pins the router can reach.
proc take_spare {change kind places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set x [expr {$x / [llength $places]}]
  set y [expr {$y / [llength $places]}]
  set ranked {}
  foreach inst [dict get $::spares $kind] {
    lassign [center $inst] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    set rank $distance
    regexp {^(spare_\d+)_} [$inst getName] - group
    if {[dict exists $::used_groups $group]} {
      set rank [expr {$distance - $::group_bonus}]
    }
    lappend ranked [list $inst $rank $distance]
  }
  set best ""
  foreach candidate [lsort -integer -index 1 $ranked] {
    lassign $candidate inst rank distance
    if {[spare_open $inst]} {
      set best $inst
      set best_distance $distance
      break
    }
    incr ::passed_over
  }
  if {$best eq ""} {
    error "$change: no free spare of kind $kind is left"
  }
  dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
  $best setDoNotTouch 0
  dict lappend ::used $change $best
  regexp {^(spare_\d+)_} [$best getName] - group
  dict set ::used_groups $group 1
  say [format "  %-26s %-20s at (%s, %s) um, %s um from its target" [$best getName] [[$best getMaster] getName] \
    {*}[lmap value [center $best] {um $value}] [um $best_distance]]
  return $best
}

proc tie_net {inst value} {
  regexp {^(spare_\d+)_} [$inst getName] - group
  set net [[ord::get_db_block] findNet ${group}_[expr {$value ? "high" : "low"}]]
  if {$net eq "NULL"} {
    error "no tie net of $group"
  }
  return $net
}

proc join_pin {change inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    dict set ::touched $change [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $change [$net getName] 1
}

proc new_net {change name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  set net [odb::dbNet_create $block $name]
  dict set ::touched $change $name 1
  return $net
}

proc drive {change inst pin name} {
  set net [new_net $change $name]
  join_pin $change $inst $pin $net
  return $net
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the Liberty fanout limit of the kit's cells
set ::fanout_limit 8

# A signal is read from the copy with the strongest driver among the root and
# its buffers, since a new branch on a weak gate's net slows every path
# through it: frame_start read from its nor2_1 lost 0.6 ns at the slow corner.
proc strongest_copy {root} {
  set best $root
  set best_drive 0
  set stack [list $root]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] - drive]
        && $drive > $best_drive && [load_count $net] < $::fanout_limit} {
      set best $net
      set best_drive $drive
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [identity_cell [$output getNet]] eq "buffer"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $best
}

# Each new flop takes the reset net of the nearest register of its module
# that is under the fanout limit, once all of them are known to share one
# reset root.
proc reset_root {net} {
  while {[identity_cell $net] eq "buffer"} {
    set net [[lindex [driver_inputs $net] 0] getNet]
  }
  return $net
}

proc reset_of {registers inst} {
  set roots [lsort -unique [lmap register $registers {
    [reset_root [[$register findITerm RESET_B] getNet]] getName
  }]]
  if {[llength $roots] != 1} {
    error "the registers beside [$inst getName] have [llength $roots] reset roots: $roots"
  }
  lassign [center $inst] x y
  set best ""
  foreach register $registers {
    if {[load_count [[$register findITerm RESET_B] getNet]] >= $::fanout_limit} continue
    lassign [center $register] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "every reset net beside [$inst getName] is at the fanout limit"
  }
  return [[$best findITerm RESET_B] getNet]
}

proc flop_output {change inst name} {
  set net [[$inst findITerm Q] getNet]
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  dict set ::touched $change [$net getName] 1
  $net rename $name
  dict set ::touched $change $name 1
  return $net
}

set snapshot [eco_route_cell_snapshot]
set ::used [dict create]
set ::touched [dict create]

# range select nets
say ""
say "range select, nets of the base"
set header_registers [registers_matching {^u_header\.}]
set newest {}
set versions {}
foreach bit {0 1 2} {
  lappend newest [required "newest_version\[$bit\]" [register_output "u_handoff.newest_version_reg\[$bit\]"]]
  lappend versions [required "hdr_ver\[$bit\]" [port_signal "hdr_ver\[$bit\]"]]
}
set state_0 [register_output {u_handoff.state_reg[0]}]
set state_1 [register_output {u_handoff.state_reg[1]}]
set header_ready [register_output u_header.hdr_ready_reg]
set header_valid [port_net hdr_valid]

proc reference_adapting {values} {
  expr {[dict get $values s1] && ![dict get $values s0]}
}
set adapting [found adapting [find_function adapting [list s0 $state_0 s1 $state_1] reference_adapting]]

proc reference_accept {values} {
  expr {[dict get $values valid] && [dict get $values ready]}
}
set accept [found hdr_accept [find_function hdr_accept [list valid $header_valid ready $header_ready] reference_accept]]

# The profile resets to 2 and the flops reset only low, so bit 1 of the
# header register is held inverted.
proc reference_profile_change {values} {
  set code 0
  set profile 0
  foreach bit {3 2 1 0} {
    set code [expr {2 * $code + [dict get $values m$bit]}]
    set profile [expr {2 * $profile + ([dict get $values p$bit] ^ ($bit == 1))}]
  }
  expr {[dict get $values valid] && [dict get $values ready] && $code >= 2 && $code <= 10 && $code != $profile}
}
set variables [list valid $header_valid ready $header_ready]
foreach bit {0 1 2 3} {
  lappend variables m$bit [port_net "hdr_mod\[$bit\]"] p$bit [register_output "u_header.hdr_profile_reg\[$bit\]"]
}
set profile_change [find_function hdr_profile_change $variables reference_profile_change]

# The base's synthesis can fold the change into the handoff's issue logic and
# keep only its product with adapting, as on run final-10. That product
# serves the hold as well, since adapting & (change | version differs) is the
# same with the change taken while adapting.
proc reference_adapting_change {values} {
  expr {[reference_profile_change $values] && [reference_adapting $values]}
}
if {[lindex $profile_change 0] eq "NULL"} {
  set profile_change [find_function "hdr_profile_change and adapting" \
    [concat $variables [list s0 $state_0 s1 $state_1]] reference_adapting_change]
}
set profile_change [found hdr_profile_change $profile_change]

lassign [enable_root frame_start [registers_matching {^u_header\.frame_(profile|version)_reg}] {u_header.*}] \
  frame_start frame_hold_value
required "frame_start (hold at $frame_hold_value)" $frame_start
set frame_start [required "frame_start copy" [strongest_copy $frame_start]]

lassign [enable_root range_load_enable [registers_matching {^u_header\.range_\w+_reg}] \
  {u_header.*} 1] range_enable range_hold_value range_moves range_sources
required "range load (hold at $range_hold_value)" $range_enable
dict for {polarity net} $range_sources {
  set moved [lmap move $range_moves {
    lassign $move iterm move_polarity
    if {$move_polarity != $polarity} continue
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  if {[llength $moved]} {
    say "  range load [expr {$polarity ? "complement" : "root"}] [$net getName], loads moved: [join $moved {, }]"
  }
}

# range select gates
say "range select, spare cells"
set change range_select
set differs {}
foreach bit {0 1 2} {
  set gate [take_spare $change xor [list [net_place [lindex $versions $bit]] [net_place [lindex $newest $bit]]]]
  join_pin $change $gate A [lindex $versions $bit]
  join_pin $change $gate B [lindex $newest $bit]
  lappend differs [drive $change $gate X respin_version_differs_$bit]
  lappend differ_gates $gate
}

set gate [take_spare $change nor [list [center [lindex $differ_gates 0]] [center [lindex $differ_gates 1]]]]
join_pin $change $gate A [lindex $differs 0]
join_pin $change $gate B [lindex $differs 1]
set low_equal [drive $change $gate Y respin_version_low_equal]
set low_gate $gate

set profile_change [true_net $change $profile_change respin_profile_change]
set gate [take_spare $change nor [list [center [lindex $differ_gates 2]] [net_place $profile_change]]]
join_pin $change $gate A [lindex $differs 2]
join_pin $change $gate B $profile_change
set high_equal [drive $change $gate Y respin_version_high_equal]
set high_gate $gate

set gate [take_spare $change nand [list [center $low_gate] [center $high_gate]]]
join_pin $change $gate A $low_equal
join_pin $change $gate B $high_equal
set hold_term [drive $change $gate Y respin_hold_term]
set term_gate $gate

set adapting [true_net $change $adapting respin_adapting]
set gate [take_spare $change ao21 [list [center $term_gate] [net_place $adapting]]]
join_pin $change $gate A1 $adapting
join_pin $change $gate A2 $hold_term
set hold_next [drive $change $gate X respin_header_hold_next]
set next_gate $gate

lassign $accept accept accept_inverse
set header_mux [take_spare $change mux [list [center $next_gate] [net_place $accept]]]
set header_flop [take_spare $change flop [list [center $header_mux]]]
set header_hold [flop_output $change $header_flop u_header.header_hold]
join_pin $change $header_mux A$accept_inverse $header_hold
join_pin $change $header_mux A[expr {1 - $accept_inverse}] $hold_next
join_pin $change $header_mux S $accept
join_pin $change $header_flop D [drive $change $header_mux X respin_header_hold_d]
join_pin $change $header_flop RESET_B [reset_of $header_registers $header_flop]

set frame_mux [take_spare $change mux [list [center $header_flop] [net_place $frame_start]]]
set frame_flop [take_spare $change flop [list [center $frame_mux]]]
set frame_hold [flop_output $change $frame_flop u_header.frame_hold]
join_pin $change $frame_mux A$frame_hold_value $frame_hold
join_pin $change $frame_mux A[expr {1 - $frame_hold_value}] $header_hold
join_pin $change $frame_mux S $frame_start
join_pin $change $frame_flop D [drive $change $frame_mux X respin_frame_hold_d]
join_pin $change $frame_flop RESET_B [reset_of $header_registers $frame_flop]

# one gate for each polarity of the range load that has loads to move
dict for {polarity source} $range_sources {
  set loads {}
  foreach move $range_moves {
    lassign $move iterm move_polarity
    if {$move_polarity == $polarity} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set places [lmap iterm $loads {center [$iterm getInst]}]
  set range_mux [take_spare $change mux [concat [list [center $frame_flop]] $places]]
  join_pin $change $range_mux A0 $source
  join_pin $change $range_mux A1 [tie_net $range_mux [expr {$range_hold_value ^ $polarity}]]
  join_pin $change $range_mux S $frame_hold
  set gated [drive $change $range_mux X respin_range_load_$polarity]
  foreach iterm $loads {
    join_pin $change [$iterm getInst] [[$iterm getMTerm] getName] $gated
  }
}

# re-send alarm nets
say ""
say "re-send alarm, nets of the base"
set strobe [required resend_strobe [register_output u_handoff.resend_strobe_reg]]
set variables {}
foreach bit {0 1 2} {
  lappend variables n$bit [lindex $newest $bit] h$bit [register_output "u_header.hdr_version_reg\[$bit\]"]
}
proc reference_unconfirmed {values} {
  set newest 0
  set version 0
  foreach bit {2 1 0} {
    set newest [expr {2 * $newest + [dict get $values n$bit]}]
    set version [expr {2 * $version + [dict get $values h$bit]}]
  }
  expr {(($newest - $version) & 7) >= 2}
}
set unconfirmed [found unconfirmed_predecessor [find_function unconfirmed_predecessor $variables reference_unconfirmed]]
set alarm_flop [find_register u_regs.resend_alarm_reg]
set alarm [[$alarm_flop findITerm Q] getNet]
set alarm_next [required "resend_alarm next state" [[$alarm_flop findITerm D] getNet]]

# The next state is alarm & !clear from one gate, whose two inputs become
# alarm | set and clear & !set. The flop's data pin keeps its wire, because
# its scan pin's held wire leaves the router no clean way in.
set keep_gate [net_driver $alarm_next]
if {$keep_gate eq "NULL"} {
  error "resend_alarm next state has no driver"
}
set next_gate [$keep_gate getInst]
set next_inputs [dict create]
foreach iterm [driver_inputs $alarm_next] {
  dict set next_inputs [[$iterm getMTerm] getName] [$iterm getNet]
}
set next_function [cell_function [[$next_gate getMaster] getName] [[$keep_gate getMTerm] getName]]
set alarm_pin ""
foreach {pin net} $next_inputs {
  if {$net eq $alarm} {
    set alarm_pin $pin
  }
}
set clear_pin [lindex [lsearch -all -inline -not -exact [dict keys $next_inputs] $alarm_pin] 0]
if {[dict size $next_inputs] != 2 || $alarm_pin eq ""} {
  error "resend_alarm next state: [$next_gate getName] is not a two-input gate on the alarm"
}
foreach {alarm_value clear_value result} {0 0 0 0 1 0 1 0 1 1 1 0} {
  array set pins [list $alarm_pin $alarm_value $clear_pin $clear_value]
  if {[expr $next_function] != $result} {
    error "resend_alarm next state: [$next_gate getName] is not alarm and not clear"
  }
}
set clear [dict get $next_inputs $clear_pin]
say "  [format %-26s "next state gate"] [$next_gate getName], alarm on $alarm_pin, clear [$clear getName] on $clear_pin"

# The set term is formed beside the handoff controller, so that only one new
# net crosses the die and the two kept nets carry no long branch.
say "re-send alarm, spare cells"
set change resend_alarm
set unconfirmed [true_net $change $unconfirmed respin_unconfirmed_predecessor]
set gate [take_spare $change ao21 [list [net_place $strobe] [net_place $unconfirmed]]]
join_pin $change $gate A1 $strobe
join_pin $change $gate A2 $unconfirmed
set alarm_set [drive $change $gate X respin_resend_alarm_set]

set gate [take_spare $change ao21 [list [center $next_gate]]]
join_pin $change $gate A1 $alarm_set
join_pin $change $gate A2 [tie_net $gate 1]
join_pin $change $gate B1 $alarm
join_pin $change $next_gate $alarm_pin [drive $change $gate X respin_resend_alarm_or_set]

set gate [take_spare $change mux [list [center $next_gate]]]
join_pin $change $gate A0 $clear
join_pin $change $gate A1 [tie_net $gate 0]
join_pin $change $gate S $alarm_set
join_pin $change $next_gate $clear_pin [drive $change $gate X respin_resend_alarm_clear]

say ""
say "spares passed over because held wires cover their pins: $::passed_over"
say "groups judged: [dict size $::open_groups], open: [llength [lsearch -all [dict values $::open_groups] 1]],\
  passed over by request: [join $::avoided_groups { }]"

# nothing added, moved or resized, and every used spare on its supplies
set after [eco_route_cell_snapshot]
if {[dict get $after inst] ne [dict get $snapshot inst]} {
  error "the edits changed a cell's master, place or orientation"
}
dict for {change cells} $::used {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
      }
    }
  }
}

# changed nets, by change and in all
set changed [eco_route_changed_nets $snapshot]
set listed [lsort -unique [concat {*}[lmap {change nets} $::touched {dict keys $nets}]]]
foreach name $changed {
  if {$name ni $listed} {
    error "net $name changed outside the edits"
  }
}
set reroute {}
foreach name $listed {
  if {[$block findNet $name] ne "NULL"} {
    lappend reroute $name
  }
}
set reroute [lsort -unique [concat $reroute $changed]]

set stream [open $respin/respin_nets.txt w]
puts $stream "# written by eco/respin_eco.tcl: each change and the signal nets it rewires"
say ""
dict for {change nets} $::touched {
  set names [lsort [lmap name [dict keys $nets] {
    if {[regexp {^spare_\d+_(low|high)$} $name] || [$block findNet $name] eq "NULL"} continue
    set name
  }]]
  puts $stream "$change [join $names { }]"
  say "$change: [llength [dict get $::used $change]] spare cells, [llength $names] signal nets"
  say "  [join $names { }]"
}
close $stream
say "nets to route: [llength $reroute], spare tie nets among them: [llength [lsearch -all -regexp $reroute {^spare_\d+_(low|high)$}]]"

# routing of the changed nets alone; every other wire is held
set route_start [clock seconds]
set release_rounds 0
if {[info exists ::env(RESPIN_RELEASE_ROUNDS)] && $::env(RESPIN_RELEASE_ROUNDS) ne ""} {
  set release_rounds $::env(RESPIN_RELEASE_ROUNDS)
}
set violations [eco_route_nets $reroute $respin/eco_route $respin/reports/respin_route.txt $threads $release_rounds]
set released {}
foreach name [lsort -unique $::eco_route_rerouted] {
  if {$name ni $reroute} {
    lappend released $name
  }
}
say "routing: $violations router violations, [llength $released] held nets released ([join $released { }]),\
  [expr {[clock seconds] - $route_start}] s"

# antennas on the changed nets; a net that breaks the rule is routed again on
# its own, because no diode can be added
proc antenna_nets {nets file} {
  set failing {}
  set stream [open $file w]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set count [check_antennas -net $name]
    if {$count ne "" && $count > 0} {
      lappend failing $name
      puts $stream "$name $count"
    }
  }
  close $stream
  return $failing
}
set antennas [antenna_nets $reroute $respin/reports/respin_antennas.txt]
say "antenna check: [llength $antennas] nets break the rule [join $antennas { }]"
if {[llength $antennas]} {
  set again [eco_route_nets $antennas $respin/eco_route_antenna $respin/reports/respin_route_antenna.txt $threads $release_rounds]
  incr violations $again
  set antennas [antenna_nets $reroute $respin/reports/respin_antennas.txt]
  say "antenna check after a second route: [llength $antennas] nets break the rule [join $antennas { }], $again router violations"
}

write_db $respin/6_final.odb
write_def $respin/6_final.def

say "respin database written, [expr {[clock seconds] - $start_time}] s"
set stream [open $respin/reports/respin_eco.txt w]
puts $stream [join $report_lines \n]
close $stream

# After a route that leaves violations, the spare groups to pass over on the
# next attempt: each used group that lies within 20 um of a marker, and each
# used group with a cell on a net that a marker names. A report that names a
# violation without a place stops the stage.
proc respin_marker_groups {reports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {20 * $dbu}]
  set markers {}
  foreach report $reports {
    if {![file exists $report]} continue
    set fh [open $report]
    set nets {}
    set open 0
    while {[gets $fh line] >= 0} {
      set line [string trim $line]
      if {[string match "violation type:*" $line]} {
        if {$open} {
          close $fh
          error "respin: a violation in $report has no bbox line"
        }
        set open 1
        set nets {}
      } elseif {[regexp {^srcs: (.*)$} $line - sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^net:(.*)$} $source - name]} {
            lappend nets $name
          }
        }
      } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line - x1 y1 x2 y2]} {
        lappend markers [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
          [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $nets]
        set open 0
      }
    }
    close $fh
    if {$open} {
      error "respin: the last violation in $report has no bbox line"
    }
  }
  set groups {}
  dict for {change cells} $::used {
    foreach inst $cells {
      regexp {^(spare_\d+)_} [$inst getName] - group
      lassign [dict get $::group_boxes $group] gx1 gy1 gx2 gy2
      set inst_nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend inst_nets [[$iterm getNet] getName]
        }
      }
      foreach marker $markers {
        lassign $marker x1 y1 x2 y2 nets
        set dx [expr {max(0, max($gx1 - $x2, $x1 - $gx2))}]
        set dy [expr {max(0, max($gy1 - $y2, $y1 - $gy2))}]
        set shared 0
        foreach name $nets {
          if {$name in $inst_nets && ![regexp {^spare_\d+_(low|high)$} $name]} {
            set shared 1
          }
        }
        if {$dx + $dy <= $reach || $shared} {
          lappend groups $group
        }
      }
    }
  }
  return [list [llength $markers] [lsort -unique $groups]]
}

# used groups with a cell on one of the given nets
proc respin_net_groups {names} {
  set groups {}
  dict for {change cells} $::used {
    foreach inst $cells {
      regexp {^(spare_\d+)_} [$inst getName] - group
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $names} {
          lappend groups $group
        }
      }
    }
  }
  return [lsort -unique $groups]
}

# The router's markers are written for the calling recipe, which tries
# other spares while a marker names a used group. Markers that remain do not
# stop the stage: the router judges held wires from its own model of them,
# and on the closed base its two last markers lie where the streamed layout
# keeps 0.27 um between the two Metal2 shapes (runs respin-6 and -6b), so the
# sign-off's DRC of the GDS judges them. An antenna net still stops the
# stage, since no diode can be added.
set stream [open $respin/reports/respin_markers.txt w]
puts $stream $violations
close $stream
if {$violations || [llength $antennas]} {
  lassign [respin_marker_groups [list $respin/eco_route/eco_route_drc.rpt $respin/eco_route_antenna/eco_route_drc.rpt]] \
    marker_count avoid_next
  if {$marker_count != $violations} {
    error "respin: the router counted $violations violations, its reports place $marker_count"
  }
  set avoid_next [lsort -unique [concat $avoid_next [respin_net_groups $antennas]]]
  set stream [open $respin/reports/respin_avoid_next.txt w]
  puts $stream [join $avoid_next " "]
  close $stream
  say "router markers read: $marker_count; spare groups near them or on their nets, to pass over next: [join $avoid_next { }]"
  set stream [open $respin/reports/respin_eco.txt w]
  puts $stream [join $report_lines \n]
  close $stream
  if {[llength $antennas]} {
    error "respin layout has $violations router violations and [llength $antennas] antenna nets"
  }
  say "respin layout: $violations router markers left to the sign-off's DRC (listed in reports/respin_route.txt)"
}
