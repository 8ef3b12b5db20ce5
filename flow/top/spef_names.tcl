# Nets that share their name with an instance, in the rounds after routing.
#
# The fanout split (split_N) and the buffers at the tile outputs (tile_buffer_*) name each new buffer and its
# net alike. The extraction then gives the net and the instance the same name, and read_spef takes each of the
# net's inner nodes (split_56:8) for a pin of the instance, which it cannot find (STA-1652): 173 nets of the
# routed top of T11 lost their inner nodes that way in the first round after routing. These procedures give
# such a net a name of its own in the database, and read an extraction written before the renaming through a
# copy whose name map carries the new names.

# Renames every net whose name is also an instance's, and returns a dictionary of old and new names.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    dict set renamed $name $new
  }
  puts "names: [dict size $renamed] nets renamed apart from instances"
  return $renamed
}

# Reads the extraction of a stage at the slow and fast corners, after renaming nets apart from instances.
proc read_extraction {source} {
  set renamed [rename_nets_apart]
  foreach corner {slow fast} {
    set path $::build/${source}_$corner.spef
    if {[dict size $renamed] == 0} {
      read_spef -corner $corner $path
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\n*NAME_MAP\n" $text]
    set end [string first "\n*PORTS\n" $text]
    if {$start < 0 || $end < $start} {
      error "names: $path has no name map ahead of its ports"
    }
    set map [string range $text $start $end]
    set nets [dict create]
    foreach {- index} [regexp -all -inline -line {^\*D_NET \*(\d+) } $text] {
      dict set nets $index 1
    }
    set changes {}
    dict for {old new} $renamed {
      set found 0
      # A line is matched by its index and the name that follows it, without its end, since neighbouring
      # lines share their line breaks and string map replaces matches that do not overlap.
      foreach {- index} [regexp -all -inline -line "^\\*(\\d+) [regsub -all {[][\\.*+?(){}^$|]} $old {\\&}]\$" $map] {
        if {[dict exists $nets $index]} {
          lappend changes "\n*$index $old" "\n*$index $new"
          incr found
        }
      }
      if {$found != 1} {
        error "names: $path names net $old $found times in its name map"
      }
    }
    set copy $::build/${source}_${corner}_renamed.spef
    set file [open $copy w]
    puts -nonewline $file [string range $text 0 [expr {$start - 1}]]
    puts -nonewline $file [string map $changes $map]
    puts -nonewline $file [string range $text [expr {$end + 1}] end]
    close $file
    read_spef -corner $corner $copy
  }
}
