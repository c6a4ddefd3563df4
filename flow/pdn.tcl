# Power grid

source flow/common.tcl
open_stage floorplan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
# M1 and M2 follow the rows; M5 and M6 straps carry the rails to the level's pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$pdn_strap_m5
add_pdn_stripe -grid core -layer M6 {*}$pdn_strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$flow_level eq "rtx_slice"} {

  # Memory pins
  # The memories bring VDD and VSS out as M4 bars. Dense M5 straps over each memory and
  # its keep-out cross every bar several times and reach the M6 straps and the rails of
  # the short rows between memories: with the core straps alone, the register files
  # read 1.1% of static drop against the slice's 0.5%.
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid memories -layer M5 {*}$pdn_memory_strap_m5
  add_pdn_connect -grid memories -layers {M2 M5}
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
} else {

  # Die-wide straps
  # M7, M8 and M9 run over the whole die. pdngen's vias from M6 to M7 and from M8 to M9
  # stand closer than the kit's cut spacing, so those connections get an explicit cut pitch.
  add_pdn_stripe -grid core -layer M7 {*}$pdn_strap_m7
  add_pdn_stripe -grid core -layer M8 {*}$pdn_strap_m8
  add_pdn_stripe -grid core -layer M9 {*}$pdn_strap_m9
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

  # Slice pins
  # Each slice brings its grid out as M6 straps, which the die's M7 straps cross.
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells rtx_slice -halo $pdn_slice_halo
  if {[info exists pdn_slice_strap_m7]} {
    add_pdn_stripe -grid slices -layer M7 {*}$pdn_slice_strap_m7
    add_pdn_connect -grid slices -layers {M7 M8}
  }
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
}
pdngen
flow_hook pdn

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
