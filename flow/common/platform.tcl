set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# corner names as the cell Liberty files end
set corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}

# the SRAM views are characterized at -55 C for the fast corner, so they are found by role
proc liberty_files {role macros} {
  set files [list $::platform_dir/lib/sg13g2_stdcell_[dict get $::corners $role].lib]
  foreach macro $macros {
    lappend files [lindex [glob $::sram_dir/lib/${macro}_${role}_*.lib] 0]
  }
  return $files
}

proc lef_files {macros} {
  set files [list $::tech_lef $::cell_lef]
  foreach macro $macros {
    lappend files $::sram_dir/lef/$macro.lef
  }
  return $files
}

set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}
