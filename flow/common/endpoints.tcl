# worst endpoints of each kind at each corner, for the comparison with sign-off
proc report_endpoints {directory stage} {
  set file [open $directory/${stage}_endpoints.tsv w]
  puts $file "corner\tkind\tendpoint\tslack_ns"
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach side {max min} {
      set worst [dict create]
      # a search frees the paths of the one before, so each is read before the next
      foreach to {{} outputs} {
        set options [expr {$to eq "" ? {-group_path_count 400} : [list -to [all_outputs] -group_path_count 10]}]
        foreach path [find_timing_paths -corner $scene -path_delay $side -endpoint_path_count 1 -sort_by_slack {*}$options] {
          set endpoint [get_full_name [get_property $path endpoint]]
          if {[string match */RESET_B $endpoint]} continue
          set kind [expr {[string first / $endpoint] < 0 ? "output_" : ""}][expr {$side eq "max" ? "setup" : "hold"}]
          set slack [get_property $path slack]
          if {![dict exists $worst $kind $endpoint] || $slack < [dict get $worst $kind $endpoint]} {
            dict set worst $kind $endpoint $slack
          }
        }
      }

      # the ten worst of each kind, over every clock group
      dict for {kind endpoints} $worst {
        set rows [lsort -real -index 1 [lmap {endpoint slack} $endpoints {list $endpoint $slack}]]
        foreach row [lrange $rows 0 9] {
          puts $file [format "%s\t%s\t%s\t%.4f" $name $kind {*}$row]
        }
      }
    }
  }
  close $file
}
