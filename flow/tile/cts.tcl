source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/tile/report.tcl

set build $::env(BUILD_DIR)
read_db $build/5_1_scan.odb
source $::env(FLOW_DIR)/tile/timing.tcl

# clock tree
# the cell fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. The clock gates are sinks of
# the root tree, so every gated flop's branch lies below its gate
# the tree's nets keep the default spacing, because with double spacing on Metal2 every marker that the detailed
# router could not clear at this density lay on a clock net
source $::env(FLOW_DIR)/common/spares.tcl
set opened [open_spare_gates]
clock_tree_synthesis \
  -apply_ndr none \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets
close_spare_gates $opened

# the tree builder can leave a root buffer of a small, dense branch driving up to 16 leaf buffers, so any clock buffer
# over the fanout limit gets its loads split by position among new buffers of its own
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue

  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block $split_master [$net getName]_split_buffer_$group]
    set branch [odb::dbNet_create $block [$net getName]_split_$group]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach member $members {
      lassign $member load_x load_y iterm
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: split [llength $loads] loads of [$net getName] among $groups buffers"
}
detailed_placement
hold_spare_clocks

# constraints against the built tree
# the port delays count from the mean clock arrival at the registers, which exists only once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile/timing.tcl
estimate_parasitics -placement
report_stage 5_2_cts_tree
report_clock_skew -setup
report_clock_skew -hold

# repair at the slow and fast corners
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100
detailed_placement
# optimize_mirroring is left out because its result depends on memory order (10690 or 10691 cells mirrored at 8 threads)
check_placement -verbose

estimate_parasitics -placement
report_stage 5_2_cts

# new buffers join the supply nets by the rules stored with the grid
global_connect

write_db $build/5_2_cts.odb
