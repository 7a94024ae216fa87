source $::env(SCRIPTS_DIR)/synth.tcl

# flops take the register's name with a _reg suffix in place of the gate type,
# and those that mapping left unnamed are first named after the wire they drive
yosys cd $::env(DESIGN_NAME)
yosys rename -wire -suffix _reg t:sg13g2_*df*
foreach cell [tee -q -s result.string select -list t:sg13g2_*df*] {
  set name [lindex [split $cell /] end]
  if {[regexp {^(.*?)(\[\d+\])?\$_[A-Z0-9_]+_$} $name -> base index] ||
      [regexp {^(.*?)(\[\d+\])_reg$} $name -> base index]} {
    yosys rename $name "${base}_reg$index"
  }
}
yosys cd

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
