# Instance power of the workload window for the IR-drop solver

set_thread_count $::env(REPORT_THREADS)
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)

# Power of the workload window
# The constraints are the power run's own, with the typical library named
# in their driving cells.
read_sdc $::env(POWER_SDC)
read_spef $::env(REPORT_SPEF)
read_saif -scope TOP/mci_tb/dut $::env(POWER_SAIF)

set scene [sta::cmd_scene]
set scale $::env(IR_SCALE)
set core_power 0.0
set pad_power 0.0
set powered {}

# The solver looks instances up by their layout names, which keep the
# DEF's escapes, so each one is named through the database.
foreach cell [get_cells *] {
  set watts [lindex [sta::instance_power $cell $scene] 3]
  if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
    set pad_power [expr {$pad_power + $watts}]
  } elseif {$watts > 0} {
    set core_power [expr {$core_power + $watts}]
    dict set powered [[sta::sta_to_db_inst $cell] getName] $watts
  }
}

# Same total as the power report
# The workload report's total less its pads must equal the core power here,
# or the activity was not read as the power run read it.
set input [open $::env(POWER_REPORT)]
set groups {}
foreach line [split [read $input] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] in {total pad}} {
    dict set groups [lindex $fields 0] [lindex $fields 4]
  }
}
close $input
if {![dict exists $groups total] || ![dict exists $groups pad]} {
  error "$::env(POWER_REPORT) has no total or pad line"
}
set reported [expr {[dict get $groups total] - [dict get $groups pad]}]
if {abs($core_power - $reported) > 0.001 * $reported} {
  error [format "core power %.3f mW differs from the power report's %.3f mW" [expr {$core_power * 1e3}] [expr {$reported * 1e3}]]
}

# Scaled instance power
# The solver runs in a session of its own without Liberty, because with the
# timing libraries loaded it took its currents from its own power analysis:
# the drop came out about four times sign-off's, and hardly moved with the
# scale. Pad cells draw their drivers' current from IOVDD and IOVSS, so they
# are left out of the core rails.
set listing [open $::env(IR_DIR)/instance_power.tcl w]
puts $listing "set ::instance_power \{"
dict for {name watts} $powered {
  puts $listing "[list $name] [expr {$watts * $scale}]"
}
puts $listing "\}"
close $listing

set output [open $::env(IR_DIR)/power.tsv w]
puts $output "core_power_mw\t[format %.4f [expr {$core_power * 1e3}]]"
puts $output "reported_core_power_mw\t[format %.4f [expr {$reported * 1e3}]]"
puts $output "scale\t$scale"
puts $output "scaled_power_mw\t[format %.4f [expr {$core_power * $scale * 1e3}]]"
puts $output "pad_power_mw\t[format %.4f [expr {$pad_power * 1e3}]]"
puts $output "volts\t$::env(IR_VOLTS)"
close $output
