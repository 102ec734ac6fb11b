# Hand-off views of mci_chip from the final DEF, one kind a session

set step $::env(HANDOFF_STEP)
set_thread_count $::env(HANDOFF_THREADS)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# Timing libraries of one corner
if {$step eq "model"} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(HANDOFF_DEF)

# Abstract and netlists
if {$step eq "abstract"} {
  write_abstract_lef $::env(HANDOFF_LEF)
  write_verilog $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
  exit
}

# Parasitics
# The kit's rule file holds the nominal RC only. The slow and fast corners
# take its wire capacitance up and down by HANDOFF_CAP_FACTOR (1.12 and 0.88),
# which are sign-off's max and min RC corners.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  set factor $::env(HANDOFF_CAP_FACTOR)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(HANDOFF_SPEF)
  exit
}

# Timing model
# The SDC is sign-off's functional one without its set_driving_cell lines,
# which would add the board driver's delay to every arc of the model.
if {$step eq "model"} {
  read_spef $::env(HANDOFF_SPEF)
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(HANDOFF_SDC)
  write_timing_model -library_name mci_chip_$::env(HANDOFF_CORNER) -cell_name mci_chip $::env(HANDOFF_LIB)
  exit
}

error "unknown step $step"
