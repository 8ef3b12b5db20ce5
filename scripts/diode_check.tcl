# Diodes beside the gates behind a level's inputs and beside its SRAM input pins, on a final database.
#
#   DIODE_DB=<odb> DIODE_REPORT=<file> DIODE_MACROS=<master pattern or empty> openroad -exit scripts/diode_check.tcl
#
# Every gate input on the net of an input port needs a diode of the same net within 30 um, and every connected
# input pin of a macro that matches the pattern one within 40 um. The report lists each miss; the session ends in an
# error when there is one.
source [file dirname [info script]]/../flow/common/diodes.tcl
read_db $::env(DIODE_DB)
set gates [unguarded_inputs [input_port_nets] 30.0]
set checked_gates [llength [gate_inputs [input_port_nets]]]
set pins {}
if {$::env(DIODE_MACROS) ne ""} {
  set pins [unguarded_macro_pins $::env(DIODE_MACROS) 40.0]
}
set file [open $::env(DIODE_REPORT) w]
puts $file "# diodes beside the gates behind the inputs and beside the macro input pins of $::env(DIODE_DB),"
puts $file "# written by scripts/diode_check.tcl"
puts $file "gate_inputs_behind_inputs $checked_gates"
puts $file "gates_without_diode_within_30um [llength $gates]"
puts $file "macro_pins_without_diode_within_40um [llength $pins]"
foreach row [concat $gates $pins] {
  puts $file $row
}
close $file
if {$checked_gates == 0} {
  error "diode_check: no gate input found behind the inputs of $::env(DIODE_DB)"
}
if {[llength $gates] || [llength $pins]} {
  error "diode_check: [llength $gates] gate inputs and [llength $pins] macro pins without a diode beside them"
}
puts "diode_check: $checked_gates gate inputs behind the inputs and the macro pins each have a diode beside them"
