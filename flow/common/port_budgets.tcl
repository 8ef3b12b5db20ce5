# Port budgets in a session of several corners.
#
# The SDC counts each port delay from the register that at_mean_arrival finds nearest the mean clock arrival.
# Sign-off reads it in a session of one corner, so each corner gets its own reference register. With the slow
# and fast corners loaded together it finds one register for both, whose arrival lies off each corner's mean:
# in T14 that moved the fast corner's output hold budget by 0.023 ns, and the flow read +0.020 ns on pix_data[17]
# where sign-off read -0.0035 ns. Each referenced delay is therefore stated again with the offset between the
# session's register and the one that a session of the judging corner would take, the fast corner for -min
# delays and the slow corner for -max delays.

proc record_port_delays {} {
  set ::port_delay_calls {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_budget_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {[lsearch -exact $args -reference_pin] >= 0} {
        lappend ::port_delay_calls [list COMMAND $args]
      }
      uplevel 1 [list ::port_budget_COMMAND {*}$args]
    }]
  }
}

proc stop_recording_port_delays {} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::port_budget_$command ::$command
  }
}

# rising arrival of a register clock pin at each corner, as the SDC's helper measures it
proc rising_arrivals {clock pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} {
    error "port budgets: [sta::get_full_name $pin] has no rising arrival of $clock"
  }
  return [dict get $arrivals $clock]
}

# the register that a session of this corner alone would take, ranked as at_mean_arrival ranks
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $arrivals $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc apply_port_budgets {hold_corner setup_corner} {
  set offsets [dict create]
  set adjusted 0
  foreach call $::port_delay_calls {
    lassign $call command arguments
    set clock ""
    set reference ""
    set side ""
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr index]] }
        -reference_pin { set reference [lindex $arguments [incr index]] }
        -min - -max {
          if {$side ne ""} { error "port budgets: $command sets -min and -max in one call" }
          set side $word
        }
        -add_delay {}
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            error "port budgets: $command with $word is not handled"
          }
          lappend positional $index
        }
      }
    }
    if {$clock eq "" || $reference eq "" || [llength $positional] != 2} {
      error "port budgets: $command $arguments is not a delay against a reference pin"
    }
    # a delay without -min or -max is stated again as one of each
    set sides [expr {$side eq "" ? {-max -min} : [list $side]}]
    set delay [lindex $arguments [lindex $positional 0]]
    set objects [lindex $arguments [lindex $positional 1]]
    set options [lreplace [lreplace $arguments [lindex $positional 1] [lindex $positional 1]] \
      [lindex $positional 0] [lindex $positional 0]]
    set options [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
    foreach side $sides {
      set corner [expr {$side eq "-min" ? $hold_corner : $setup_corner}]
      set clock_name [sta::get_name [sta::get_clock_error clock $clock]]
      if {![dict exists $offsets $clock_name $corner]} {
        set own [corner_reference $clock_name $corner]
        set offset [expr {[dict get [rising_arrivals $clock_name $own] $corner] \
          - [dict get [rising_arrivals $clock_name $reference] $corner]}]
        dict set offsets $clock_name $corner $offset
        puts [format "port budgets: %s at the %s corner counts from %s, %+.4f ns from %s" $clock_name $corner \
          [sta::get_full_name $own] [sta::time_sta_ui $offset] [sta::get_full_name $reference]]
      }
      set offset [sta::time_sta_ui [dict get $offsets $clock_name $corner]]
      # an input's data leaves later with a later reference, an output's data is needed later
      set stated [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
      $command {*}$options $side $stated $objects
      incr adjusted
    }
  }
  puts "port budgets: $adjusted port delays stated again at the corners that judge them"
}
