# Finish

source flow/common.tcl
open_back_end eco
set report_dir $build_dir/reports

# Repair antennas
# The router cures what it can as it routes; a net that still breaks the rules gets
# diodes and is routed again.
set antennas [check_antennas -report_file $report_dir/finish_antenna.rpt]
puts "finish: $antennas nets break the antenna rules"
if {$antennas > 0} {
  if {$finish_diode_cell eq ""} {
    error "finish: $antennas antenna violations and no diode cell to repair them"
  }
  repair_antennas $finish_diode_cell
  detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
    -droute_end_iter $route_detail_iterations
  set antennas [check_antennas -report_file $report_dir/finish_antenna.rpt]
  puts "finish: $antennas nets break the antenna rules after repair"
}

# Fill the rows
filler_placement $finish_fill_cells
global_connect
check_placement

# Check the routes with the fill in place
detailed_route -check_only -output_drc $report_dir/finish_drc.rpt
set violations [drt::detailed_route_num_drvs]
puts "finish: $violations routing violations"
flow_hook finish

# Write the netlist and the layout
write_verilog -remove_cells $finish_fill_cells $build_dir/finish.v
save_stage finish

# Extract parasitics for each corner
set spef_files [lmap corner $finish_spef_corners { file join $build_dir spef ${flow_level}_[string tolower $corner].spef }]
extract_stage $spef_files

# Report timing on the extracted parasitics
report_paths finish
report_root_gates finish
without_case_analysis {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_limits.rpt
}
set figures [stage_figures]
dict set figures antenna $antennas
dict set figures drc $violations
write_summary finish $figures
