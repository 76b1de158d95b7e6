# Kit views for the OpenROAD stages

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

proc read_kit_lefs {} {
  global platform_dir sram_dir srams
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
}

# Setup is judged at slow, hold at slow and fast
define_corners slow fast
foreach {corner stdcell io suffix} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform_dir/lib/$stdcell.lib
  read_liberty -corner $corner $platform_dir/lib/$io.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/lib/${sram}_$suffix.lib
  }
}
