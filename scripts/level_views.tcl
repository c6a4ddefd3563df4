# Physical views and the typical corner's Liberty of one level, for the own figure scripts
# The slice reads the kit's memory views; the top reads the slice's routed LEF and Liberty.

proc read_level_views {platform_dir level slice_lef slice_lib} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {$level eq "rtx_slice"} {
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_lef $platform_dir/lef/fakeregfile_64x64.lef
  } else {
    read_lef $slice_lef
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
    }
  }
  if {$level eq "rtx_slice"} {
    read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  } else {
    read_liberty $slice_lib
  }
}
