set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $build/views
set file $::env(VIEW_FILE)
set_thread_count $::env(FLOW_THREADS)

read_db $build/6_final.odb
set block [ord::get_db_block]

# Liberty of the named corners, the SRAM views found by the masters in use
proc read_corners {corners} {
  global platform sram_dir block
  set stdcell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  set macro_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
      lappend macro_masters [$master getName]
    }
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $stdcell_suffix $corner].lib
    foreach name $macro_masters {
      read_liberty -corner $corner $sram_dir/lib/${name}_[dict get $sram_suffix $corner].lib
    }
  }
}

switch $::env(VIEW_KIND) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $file
  }

  netlist {
    # without fill, decap and antenna cells
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $file
  }

  pg_netlist {
    write_verilog -include_pwr_gnd $file
  }

  spef {
    # The estimate from the global routes is for databases without detailed
    # wires only, where extraction finds next to nothing.
    if {$::env(VIEW_PARASITICS) eq "estimate"} {
      read_corners typ
      source $platform/setRC.tcl
      estimate_parasitics -global_routing -spef_file $file
    } else {
      source flow/scripts/extraction.tcl
      write_spef $file
    }
  }

  spef_corner {
    source flow/scripts/corner_parasitics.tcl
    file mkdir $build/views_spef
    file copy -force [corner_spef $views/rxeq.spef $::env(VIEW_CORNER) $build/views_spef] $file
  }

  sdc {
    read_corners {slow fast}
    read_spef $views/rxeq.spef
    set ::clock_tree_built 1
    read_sdc flow/constraints/rxeq.sdc
    write_sdc -no_timestamp $file
  }

  liberty {
    # Only this corner's Liberty is loaded. With several corners loaded the
    # fast view gets the slow corner's clock to output, which hides hold misses.
    set corner $::env(VIEW_CORNER)
    read_corners $corner
    # the corner's capacitance, as sign-off times it
    source flow/scripts/corner_parasitics.tcl
    file mkdir $build/views_spef
    read_spef [corner_spef $views/rxeq.spef $corner $build/views_spef]

    # The project SDC is read with set_driving_cell ignored, because
    # write_timing_model keeps the port drives and the one at clk would be
    # counted into every arc. The user's drivers apply to the model instead.
    set ::clock_tree_built 1
    rename set_driving_cell project_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc flow/constraints/rxeq.sdc
    rename set_driving_cell {}
    rename project_set_driving_cell set_driving_cell

    write_timing_model -scene $corner -library_name rxeq_$corner -cell_name rxeq $file

    # The model lists the supplies as plain inputs. They are rewritten as
    # pg_pins at the corner's voltage, as in the kit's SRAM views.
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
    set voltage_maps {}
    foreach bterm [$block getBTerms] {
      set type [$bterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set name [$bterm getName]
      if {$type eq "POWER"} {
        append voltage_maps "  voltage_map ($name, $voltage);\n"
        set pg_type primary_power
      } else {
        append voltage_maps "  voltage_map ($name, 0.0);\n"
        set pg_type primary_ground
      }
      set pin [format {pin\("%s"\) \{[^\}]*\}} $name]
      set pg_pin [format "pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : %s;\n    }" $name $pg_type $name]
      if {[regsub $pin $text $pg_pin text] != 1} {
        error "no pin $name in the timing model"
      }
    }
    regsub {nom_voltage[^\n]*\n} $text "&$voltage_maps" text
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }

  default {
    error "unknown view kind $::env(VIEW_KIND)"
  }
}
