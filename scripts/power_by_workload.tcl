# Power of one testbench run on the final layout, at the typical corner

set_thread_count $::env(REPORT_THREADS)
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}

# Extraction of the final layout, shared with the clock report
if {$::env(POWER_RUN) eq "extract"} {
  read_def $::env(REPORT_DEF)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_SPEF)
  exit
}

# Views
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)

# Constraints
# The layout's SDC names the slow library in its driving cells, and only
# the typical one is loaded here, so the name is changed to it.
set cell_library [get_name [lindex [get_libs sg13g2_stdcell_*] 0]]
set input [open $::env(REPORT_SDC)]
set constraints [read $input]
close $input
regsub -all -- {-library \S+} $constraints "-library $cell_library" constraints
set typical_sdc [file rootname $::env(POWER_OUT)].sdc
set output [open $typical_sdc w]
puts $output $constraints
close $output
read_sdc $typical_sdc

# Parasitics
# A driver without extracted wires is allowed only where no wire was drawn:
# a port, a pad's outside pin, or an output that drives nothing.
read_spef $::env(REPORT_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $parasitics 0] -> unwired]
    || ![regexp {Found (\d+) partially unannotated drivers} [join $parasitics] -> partial]} {
  error "cannot read the parasitic annotation report"
}
set mismatched $partial
foreach line [lrange $parasitics 1 $unwired] {
  set name [string trim $line]
  if {[get_ports -quiet $name] ne ""} {
    continue
  }
  set pin [sta::find_pin $name]
  set pad [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {!$pad && $loads ne ""} {
    incr mismatched
  }
}
if {$mismatched > 0} {
  error "$mismatched drivers lack extracted wires, so $::env(REPORT_SPEF) does not fit $::env(REPORT_DEF)"
}

# Activity of the run's window
# Antenna diodes and bond pads exist in the layout only, so they alone may
# lack activity from the simulation.
read_saif -scope TOP/mci_tb/dut $::env(POWER_SAIF)

sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set counts {}
set missing 0
foreach line $annotation {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    dict set counts $origin $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set cell [get_property [get_cells -of_objects [sta::find_pin $name]] ref_name]
    if {$cell ni {sg13g2_antennanp bondpad_70x70}} {
      incr missing
    }
  }
}
if {![dict exists $counts saif] || $missing > 0} {
  error "$missing pins of simulated cells have no activity from $::env(POWER_SAIF)"
}
set annotated_pins [dict get $counts saif]
set all_pins [expr {$annotated_pins + [dict get $counts unannotated]}]

# Power by group and by instance
# design_power gives internal, switching, leakage and total power of each
# group, in the order of report_power with the design total first.
set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set power [sta::design_power $scene]
if {[llength $power] != 4 * [llength $groups]} {
  error "design_power gave [llength $power] values"
}

set output [open $::env(POWER_OUT) w]
puts $output "run\t$::env(POWER_RUN)"
puts $output "corner\t$cell_library"
puts $output "parasitics\textracted from $::env(REPORT_DEF)"
puts $output "annotated\t[expr {double($annotated_pins) / $all_pins}]\t$annotated_pins\t$all_pins"
foreach group $groups {
  set values [lrange $power 0 3]
  set power [lrange $power 4 end]
  puts $output "$group\t[join $values \t]"
}

foreach ram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $ram]
  set ram_power [lindex [sta::instance_power $ram $scene] 3]
  set activity [get_property [get_pins $name/A_MEN] activity]
  if {[lindex $activity 2] ne "saif"} {
    error "$name/A_MEN has no activity from the simulation"
  }
  puts $output "ram\t$name\t$ram_power\t[lindex $activity 1]"
}

foreach pad [get_cells -filter "ref_name =~ sg13g2_IOPad*"] {
  puts $output "pad_instance\t[get_full_name $pad]\t[lindex [sta::instance_power $pad $scene] 3]"
}
close $output

# Every instance, for the power by unit and by clock tree
set output [open $::env(POWER_INSTANCES) w]
foreach instance [get_cells *] {
  set instance_power [lindex [sta::instance_power $instance $scene] 3]
  puts $output "[get_full_name $instance]\t[get_property $instance ref_name]\t$instance_power"
}
close $output

report_power
