# worst endpoints of each kind at each corner, for the comparison with sign-off
proc report_endpoints {directory stage} {
  set file [open $directory/${stage}_endpoints.tsv w]
  puts $file "corner\tkind\tendpoint\tslack_ns"
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach side {max min} {
      set rows [dict create]
      # a search frees the paths of the one before, so each is read before the next
      foreach to {{} outputs} {
        set options [expr {$to eq "" ? {-group_path_count 400} : [list -to [all_outputs] -group_path_count 10]}]
        foreach path [find_timing_paths -corner $scene -path_delay $side -endpoint_path_count 1 -sort_by_slack {*}$options] {
          set endpoint [get_full_name [get_property $path endpoint]]
          if {[string match */RESET_B $endpoint]} continue
          set kind [expr {[string first / $endpoint] < 0 ? "output_" : ""}][expr {$side eq "max" ? "setup" : "hold"}]
          if {[dict exists $rows $kind] && ([llength [dict get $rows $kind]] >= 10
              || [lsearch -exact -index 0 [dict get $rows $kind] $endpoint] >= 0)} continue
          dict lappend rows $kind [list $endpoint [get_property $path slack]]
        }
      }
      dict for {kind endpoints} $rows {
        foreach row [lsort -real -index 1 $endpoints] {
          puts $file [format "%s\t%s\t%s\t%.4f" $name $kind {*}$row]
        }
      }
    }
  }
  close $file
}
