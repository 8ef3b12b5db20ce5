# rc corners
# The extraction rules are nominal and the max and min RC corners lie about 11% from them in capacitance, so the slow
# corner is timed with capacitance 12% over the extracted values and the fast corner 12% under, as sign-off times
# them. Resistance stays as extracted, since the sign-off scales only capacitance.
set rc_scales {slow 1.12 typ 1.0 fast 0.88}

proc extract_corners {stem} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $stem.spef

  # write_spef stamps the date, which is blanked so that a rebuild gives the same files
  set file [open $stem.spef]
  set text [regsub -line {^\*DATE ".*"$} [read $file] {*DATE ""}]
  close $file
  set file [open $stem.spef w]
  puts -nonewline $file $text
  close $file

  foreach {corner scale} $::rc_scales {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

proc read_corners {stem} {
  set scenes [sta::scenes]
  if {[llength $scenes] == 1} {
    read_spef ${stem}_$::env(CORNERS).spef
    return
  }
  foreach corner $scenes {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
