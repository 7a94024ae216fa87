set build $::env(FLOW_BUILD)
set out $::env(CLOCK_FIGURES_OUT)
set corner $::env(CLOCK_FIGURES_CORNER)
set mode $::env(CLOCK_FIGURES_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(CLOCK_FIGURES_THREADS)

proc fail {message} {
  error "clock-figures: $::mode $::corner: $message"
}

# corner views
if {$mode ni {func shift}} { fail "unknown mode" }
set corner_files {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C spef 6_final_slow.spef}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C   spef 6_final.spef}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C spef 6_final_fast.spef}
}
if {![dict exists $corner_files $corner]} { fail "unknown corner" }
set files [dict get $corner_files $corner]

# The corner SPEFs are copies of the nominal one with a scaled capacitance
# unit, so a SPEF of the wrong corner shows only in that line.
source flow/scripts/corner_parasitics.tcl
set spef $build/[dict get $files spef]
if {![file readable $spef]} { fail "missing $spef" }
set channel [open $spef]
set head [read $channel 4096]
close $channel
set scale [dict get $::corner_capacitance $corner]
if {![regexp -line {^\*C_UNIT (\S+) PF$} $head -> unit] || $unit != $scale} {
  fail "$spef has no capacitance unit of $scale PF"
}

# One corner is loaded per session, because with several corners the
# arrival-based values that the SDC derives mix the corners.
read_db $build/6_final.odb
set block [ord::get_db_block]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $files stdcell].lib
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
if {[llength $macro_masters] == 0} { fail "no SRAM macros in the layout" }
foreach name $macro_masters {
  read_liberty $sram_dir/lib/${name}_[dict get $files sram].lib
}
if {abs([sta::unit_scale time] / 1e-9 - 1.0) > 1e-6} { fail "time unit is [sta::unit_scale time] s, not 1 ns" }
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc flow/constraints/rxeq.sdc

# nominal figures, without the derates
unset_timing_derate

# parasitics
report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$corner.txt
set annotation [read [open $out/annotation_${mode}_$corner.txt]]
if {![regexp {^Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated names partial]} {
  fail "unreadable parasitic annotation report"
}
if {$partial > 0} { fail "$partial drivers with partial parasitics" }
set names [split [string trim $names] \n]
if {[llength $names] != $unannotated} { fail "parasitic annotation report lists a different number of drivers" }

# Drivers without parasitics are allowed only on nets without loads, such as
# those of the spare gates and of unused SRAM outputs.
set loaded 0
foreach name $names {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {[llength [set port [get_ports -quiet $name]]] == 1} {
    set net [[sta::sta_to_db_port $port] getNet]
  } else {
    fail "unknown driver $name in the parasitic annotation report"
  }
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loaded; break }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loaded; break }
  }
}
if {$loaded > 0} { fail "$loaded loaded nets without parasitics" }

# insertion delay, clock port to register and SRAM clock pins
set rows {}
foreach clock {clk reg_clk} {
  set clock_object [get_clocks -quiet $clock]
  if {[llength $clock_object] != 1} { fail "no clock $clock" }
  if {![get_property $clock_object is_propagated]} { fail "$clock is not propagated" }
  set half_period [expr {[get_property $clock_object period] / 2.0}]

  set sinks [all_registers -clock $clock_object -clock_pins -edge_triggered]
  if {[llength $sinks] == 0} { fail "no sinks of $clock" }
  set count 0
  set sum 0.0
  set flops 0
  set srams 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    set pin_clocks [get_full_name [get_property $pin clocks]]
    if {$pin_clocks ne $clock} { fail "$name is reached by clocks {$pin_clocks}" }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival >= $half_period} {
      fail "no rising arrival of $clock at $name ($arrival)"
    }
    if {$count == 0 || $arrival < $minimum} {
      set minimum $arrival
      set minimum_pin $name
    }
    if {$count == 0 || $arrival > $maximum} {
      set maximum $arrival
      set maximum_pin $name
    }
    set sum [expr {$sum + $arrival}]
    incr count
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr srams
    } else {
      incr flops
    }
  }
  puts [format "%s %s %s: %d sinks, min %.3f at %s, max %.3f at %s" $mode $corner $clock $count \
    $minimum $minimum_pin $maximum $maximum_pin]
  dict set rows $clock [list $flops $srams $minimum [expr {$sum / $count}] $maximum [expr {$maximum - $minimum}]]
}

# worst local skew of timed paths
# The local skew is the reported setup skew less the clock uncertainty. A
# block whose lines do not add up to its total is taken as unread.
report_clock_skew -setup -digits 4 > $out/skew_${mode}_$corner.txt
set local_skews {}
set clock ""
foreach line [split [read [open $out/skew_${mode}_$corner.txt]] \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set parts {}
  } elseif {[regexp {^\s*(-?[\d.]+) (source latency|target latency|clock uncertainty|CRPR)} $line -> value kind]} {
    dict set parts $kind $value
  } elseif {[regexp {^\s*(-?[\d.]+) setup skew} $line -> total]} {
    if {$clock eq "" || [dict size $parts] != 4} { fail "unread skew report line: $line" }
    set sum [expr [join [dict values $parts] +]]
    if {abs($sum - $total) > 0.0002} { fail "skew of $clock does not add up" }
    dict set local_skews $clock [expr {$total - [dict get $parts {clock uncertainty}]}]
    set clock ""
  }
}

# table rows
set table [open $out/figures_${mode}_$corner.csv w]
foreach clock {clk reg_clk} {
  if {![dict exists $local_skews $clock]} { fail "no local skew for $clock" }
  lassign [dict get $rows $clock] flops srams minimum mean maximum skew
  puts $table [join [list $mode $corner $clock $flops $srams [format %.3f $minimum] [format %.3f $mean] \
    [format %.3f $maximum] [format %.3f $skew] [format %.3f [dict get $local_skews $clock]]] ,]
}
close $table
