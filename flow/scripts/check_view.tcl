set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros $::env(VIEW_MACROS)
set file $::env(VIEW_FILE)

if {[file size $file] == 0} {
  error "$file is empty"
}

# final database at the typical corner
proc read_design {} {
  global build platform sram_dir macros
  read_db $build/6_final.odb
  read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach name $macros {
    read_liberty $sram_dir/lib/${name}_typ_1p20V_25C.lib
  }
}

switch $::env(VIEW_KIND) {
  liberty {
    read_db $build/6_final.odb
    read_liberty $file
    set cell [lindex [get_lib_cells -quiet */rxeq] 0]
    if {$cell eq ""} {
      error "$file has no cell rxeq"
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$cell find_liberty_port [$bterm getName]]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$port eq "NULL" || [$port is_pwr_gnd] != $supply} {
        error "cell rxeq in $file lacks the [expr {$supply ? "pg_pin" : "pin"}] [$bterm getName]"
      }
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
      error "cell rxeq in $file has no timing arcs"
    }
    puts "$file: cell rxeq with every port of the block and $arcs arc sets"
  }

  abstract {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $file
    set master [[ord::get_db] findMaster rxeq]
    if {$master eq "NULL"} {
      error "$file has no MACRO rxeq"
    }
    if {[$master getType] ne "BLOCK" || [$master getWidth] == 0 || [$master getHeight] == 0} {
      error "MACRO rxeq in $file is no block with an outline"
    }
    if {![llength [$master getMTerms]] || ![llength [$master getObstructions]]} {
      error "MACRO rxeq in $file lacks pins or obstructions"
    }
    puts "$file: MACRO rxeq with [llength [$master getMTerms]] pins"
  }

  netlist -
  pg_netlist {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach name $macros {
      read_lef $sram_dir/lef/$name.lef
    }
    read_verilog $file
    link_design rxeq
    set block [ord::get_db_block]
    set insts [$block getInsts]
    if {![llength $insts]} {
      error "module rxeq in $file has no instances"
    }
    if {$::env(VIEW_KIND) eq "netlist"} {
      foreach inst $insts {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
          error "$file holds the physical-only cell [$inst getName]"
        }
      }
    } else {
      foreach name {VDD VSS} {
        if {[$block findBTerm $name] eq "NULL"} {
          error "module rxeq in $file has no port $name"
        }
      }
    }
    puts "$file: module rxeq with [llength $insts] instances"
  }

  sdc {
    read_design
    tee -variable messages [list read_sdc $file]
    if {[regexp {\[(WARNING|ERROR)} $messages]} {
      error "$file does not read cleanly"
    }
    foreach name {clk reg_clk} {
      set clock [sta::find_clock $name]
      if {$clock eq "NULL" || ![$clock is_propagated]} {
        error "$file has no propagated clock $name"
      }
    }
    set mode $::env(SIGNOFF_MODE)
    set level [dict get {func 0 shift 1} $mode]
    foreach port {test_mode scan_en} {
      if {[sta::pin_case_logic_value [[sta::top_instance] find_pin $port]] ne $level} {
        error "$file does not hold $port at $level"
      }
    }
    puts "$file: reads on the final database, $mode mode"
  }

  spef - spef_corner {
    if {$::env(VIEW_KIND) eq "spef_corner"} {
      source flow/scripts/corner_parasitics.tcl
      set scale [dict get $::corner_capacitance $::env(VIEW_CORNER)]
      if {[catch {exec grep -c -x "\\*C_UNIT $scale PF" $file} found] || $found != 1} {
        error "$file has no capacitance unit of $scale PF"
      }
    }
    read_design
    read_spef $file

    # every driver that reaches a load and is no constant has parasitics
    tee -quiet -variable report {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $report \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        set pin [[sta::top_instance] find_pin $name]
      }
      if {$pin eq "NULL"} {
        error "unknown pin $name in the annotation report"
      }
      if {[sta::pin_sim_logic_value $pin] ne "X"} continue
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
          lappend missing $name
          break
        }
      }
      $pins finish
    }
    if {[llength $missing]} {
      error "$file leaves [llength $missing] timed nets unannotated, such as [lrange $missing 0 4]"
    }
    puts "$file: every timed net is annotated"
  }

  default {
    error "unknown view kind $::env(VIEW_KIND)"
  }
}
