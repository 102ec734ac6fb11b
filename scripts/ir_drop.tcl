# Static IR drop of the core supplies at a multiple of the workload's power

set_thread_count $::env(REPORT_THREADS)
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)

# Scaled instance power from scripts/ir_power.tcl
source $::env(IR_DIR)/instance_power.tcl
if {![dict size $::instance_power]} {
  error "no instance power in $::env(IR_DIR)/instance_power.tcl"
}
dict for {name watts} $::instance_power {
  set_pdnsim_inst_power -inst $name -power $watts
}

# Solve each rail
# The sources are the supply pads' bond pads, which the DEF holds as the
# VDD and VSS pins.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv
}

