# Static drop of one level at replay-storm activity

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set platform_dir $::env(PLATFORM_DIR)
set supply $::env(IR_SUPPLY)

# Read the physical views and the typical corner
puts "ir_drop: reading the views of $level"
source [file join [file dirname [info script]] level_views.tcl]
read_level_views $platform_dir $level $::env(IR_SLICE_LEF) $::env(IR_SLICE_LIB)

# Read the placed layout and its constraints
# The clocks are dropped as in the power figures, so each clock pin keeps its simulated toggles.
read_def $::env(IR_DEF)
read_sdc constraints/${level}_func.sdc
source $platform_dir/setRC.tcl

# Add the top metals' resistance
# The platform's RC settings stop at M7, so M8 and M9 take the first entry of the
# platform's extraction rules, in ohms per um at their minimum width of 0.04 um.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
estimate_parasitics -placement
delete_clock [all_clocks]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Set the memories' and slices' power
# Their Liberty views carry no power of their own, so each gets the figure that the
# specification gives or that the slice's own analysis found.
proc set_block_power {table} {
  foreach {pattern power} $table {
    foreach inst [get_cells -quiet $pattern] {
      set_pdnsim_inst_power -inst [get_full_name $inst] -power $power
    }
  }
}

# Solve each rail
if {$level eq "rtx_slice"} {
  set scopes {}
  for {set index 0} {$index < 6} {incr index} {
    lappend scopes dut/u_slice$index
  }
} else {
  set scopes {dut}
}
foreach scope $scopes {
  set tag "${level}_[string map {/ _} $scope]"
  puts "ir_drop: storm activity of $scope"
  read_saif -scope power_window/bench/$scope $::env(IR_SAIF)
  set_block_power $::env(IR_BLOCK_POWER)
  report_power -format json > $out/$tag.power.json
  foreach net {VDD VSS} {
    set options {}
    if {[info exists ::env(IR_SOURCES_$net)]} {
      set options [list -vsrc $::env(IR_SOURCES_$net)]
    }
    analyze_power_grid -net $net {*}$options -voltage_file $out/$tag.$net.voltage.csv
    puts "result $level $scope $net $out/$tag.$net.voltage.csv"
  }
}
