source [file dirname [info script]]/platform.tcl

set_thread_count $::env(THREADS)

set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]
foreach lef [lef_files $macros] {
  read_lef $lef
}

# one corner a session unless CORNERS names several
set roles [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow}}]
if {[llength $roles] == 1} {
  foreach lib [liberty_files $roles $macros] {
    read_liberty $lib
  }
} else {
  define_corners {*}$roles
  foreach role $roles {
    foreach lib [liberty_files $role $macros] {
      read_liberty -corner $role $lib
    }
  }
}

