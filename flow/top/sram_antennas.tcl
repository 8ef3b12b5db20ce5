# Antenna ratios at the SRAM input pins.
#
# check_antennas lists only the pins that break a limit. sram_pin_shares gives, for every net that reaches an SRAM
# input pin, the highest share of its limit that any ratio of that pin reaches (partial and cumulative area, on
# each layer), read from the checker's own verbose report of the net.
#
# As a script it writes the list of pins above half of a limit:
#   SRAM_ANTENNA_DB=<odb> SRAM_ANTENNA_REPORT=<file> openroad -exit flow/top/sram_antennas.tcl

# rows of share, pin, net and the worst ratio, worst first
proc sram_pin_shares {scratch} {
  set block [ord::get_db_block]
  set rows {}
  suppress_message ANT 1
  suppress_message ANT 2
  foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set pin "[$macro getName]/[[$iterm getMTerm] getName]"
      file delete $scratch
      check_antennas -net [$net getName] -verbose -report_file $scratch
      if {![file exists $scratch]} {
        error "sram_antennas: check_antennas wrote no report for net [$net getName]"
      }
      set file [open $scratch]
      set lines [split [read $file] "\n"]
      close $file
      # The verbose report gives each pin of the net, each layer under it, and pairs of lines: a ratio, then the
      # ratio required of it with its kind in brackets. A required ratio of 0 sets no limit.
      set current ""
      set layer ""
      set worst 0.0
      set worst_text "no ratio"
      set found 0
      set value ""
      foreach line $lines {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
          set current $name
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> name]} {
          set layer $name
        } elseif {[regexp {^\s*(Partial|Cumulative)\s+(?:side\s+)?area ratio:\s+([-\d.]+)} $line -> kind number]} {
          set value $number
        } elseif {[regexp {^\s*Required ratio:\s+([-\d.]+)\s+\(([^)]*)\)} $line -> limit what]} {
          if {$current ne $pin} continue
          set found 1
          if {$value eq ""} {
            error "sram_antennas: a required ratio without its ratio in the report of net [$net getName]"
          }
          if {$limit > 0} {
            set share [expr {$value / $limit}]
            if {$share > $worst} {
              set worst $share
              set worst_text [format "%s %s %.2f against %.2f" $layer $what $value $limit]
            }
          }
          set value ""
        } elseif {[string trim $line] ne "" && ![regexp {^\s*Net:} $line]} {
          error "sram_antennas: unparsed line in the report of net [$net getName]: $line"
        }
      }
      if {!$found} {
        error "sram_antennas: the report of net [$net getName] gives no ratio for $pin"
      }
      lappend rows [list $worst $pin [$net getName] $worst_text]
    }
  }
  unsuppress_message ANT 1
  unsuppress_message ANT 2
  file delete $scratch
  if {![llength $rows]} {
    error "sram_antennas: no SRAM input pin found"
  }
  return [lsort -real -decreasing -index 0 $rows]
}

if {[info exists ::env(SRAM_ANTENNA_DB)]} {
  read_db $::env(SRAM_ANTENNA_DB)
  set report $::env(SRAM_ANTENNA_REPORT)
  set rows [sram_pin_shares $report.net]
  set half 0
  foreach row $rows {
    if {[lindex $row 0] > 0.5} { incr half }
  }
  set file [open $report w]
  puts $file "# antenna ratios at SRAM input pins of $::env(SRAM_ANTENNA_DB), written by flow/top/sram_antennas.tcl"
  puts $file "sram_input_nets [llength $rows]"
  puts $file "above_half_of_limit $half"
  puts $file [format "worst %.3f of its limit" [lindex $rows 0 0]]
  puts $file "# share pin net layer and ratio"
  foreach row $rows {
    lassign $row share pin name text
    if {$share > 0.5 || $row eq [lindex $rows 0]} {
      puts $file [format "%.3f %s %s %s" $share $pin $name $text]
    }
  }
  close $file
  puts "sram_antennas: [llength $rows] nets at SRAM input pins, $half above half of a limit, worst [format %.3f [lindex $rows 0 0]]"
}
