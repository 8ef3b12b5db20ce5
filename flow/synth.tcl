yosys -import
source [file dirname [info script]]/common/platform.tcl

set top $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)
set slow_lib [liberty_files slow {}]

# read
read_liberty -lib -overwrite $slow_lib
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis
synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:
opt -purge
yosys rename -wire

# technology mapping
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 10.0"
close $file
set period_ps [expr {round($::env(CLOCK_PERIOD) * 1000)}]
abc -script [file dirname [info script]]/common/abc.script -liberty $slow_lib {*}$dont_use -constr $constraints -D $period_ps

# clean-up and ties
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# reports
tee -o $build/synth_check.rpt check -assert -mapped
tee -o $build/synth_stat.rpt stat -liberty $slow_lib

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
