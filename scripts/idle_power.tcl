# Power of one level from the bench's activity

set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(POWER_DEF)
set windows [expr {[info exists ::env(POWER_WINDOWS)] ? $::env(POWER_WINDOWS) : {idle storm}}]

# Read the physical views and the typical corner
puts "idle_power: reading the views of $level"
source [file join [file dirname [info script]] level_views.tcl]
read_level_views $platform_dir $level $::env(POWER_SLICE_LEF) $::env(POWER_SLICE_LIB)

# Read the placed layout and its constraints
read_def $def_file
read_sdc constraints/${level}_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Drop the clock definitions
# Every pin of a defined clock's network takes the clock's full rate whatever the
# activity file says, which would count the stopped clocks of an idle slice as running.
# Without the definitions each clock pin keeps its simulated toggles, and the drivers
# and loads stay.
delete_clock [all_clocks]

# Report each window at each place of the level
# The six slices share one netlist, so each slice's activity replaces the one before.
if {$level eq "rtx_slice"} {
  set scopes {}
  for {set index 0} {$index < 6} {incr index} {
    lappend scopes dut/u_slice$index
  }
} else {
  set scopes {dut}
}
foreach window $windows {
  foreach scope $scopes {
    set tag "${level}_${window}_[string map {/ _} $scope]"
    puts "idle_power: $window activity of $scope"
    read_saif -scope power_window/bench/$scope $out/${window}_pins.saif
    report_activity_annotation -report_unannotated > $out/$tag.annotation.txt
    report_power -format json > $out/$tag.power.json
    puts "result $level $window $scope $out/$tag"
  }
}
