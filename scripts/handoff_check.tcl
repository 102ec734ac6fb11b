# Read-back of the hand-off views by the timer

package require json

set step $::env(CHECK_STEP)
set report [open $::env(CHECK_REPORT) w]

# LEF abstract and Liberty model of one corner
# Every port of the model must be a pin of the abstract and the reverse,
# and the model must time the video, SPI and clock ports.
if {$step eq "model"} {
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_LIB)

  set master [[ord::get_db] findMaster mci_chip]
  if {$master eq "NULL"} {
    error "$::env(CHECK_LEF) has no macro mci_chip"
  }
  set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
  set die [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

  set cell [get_lib_cells -quiet */mci_chip]
  if {[llength $cell] != 1} {
    error "$::env(CHECK_LIB) has no cell mci_chip"
  }
  set lib_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend lib_pins [[$bits next] name]
      }
      $bits finish
    } else {
      lappend lib_pins [$port name]
    }
  }
  $ports finish
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $lef_pins} {
    error "ports differ: Liberty only [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }],\
      LEF only [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]"
  }

  # Arcs by port
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set to [[$arc_set to] name]
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "-" : [$from name]}]
    dict lappend arcs $to "[$arc_set role] from $from"
  }
  puts $report "model\t$::env(CHECK_LIB)"
  puts $report "abstract\t$::env(CHECK_LEF)\t[lindex $die 0] x [lindex $die 1] um\t[llength [$master getObstructions]] obstructions"
  puts $report "ports\t[llength $lib_pins]\tarcs\t[llength [$cell timing_arc_sets]]"
  foreach pin $lib_pins {
    set kinds {}
    if {[dict exists $arcs $pin]} {
      foreach arc [dict get $arcs $pin] {
        dict incr kinds $arc
      }
    }
    set text [join [lmap {arc count} $kinds { expr {$count > 1 ? "$arc ($count)" : $arc} }] ", "]
    puts $report "port\t$pin\t[expr {$text eq "" ? "no arc" : $text}]"
  }
  foreach pin {vin_prev[0] vin_next[0] vin_vec[0] spi_mosi vout_data[0] spi_miso} {
    if {![dict exists $arcs $pin]} {
      error "the model has no arc on $pin"
    }
  }
  close $report
  exit
}

# Netlist, parasitics and constraints of one mode at one corner
# The worst setup and hold slack must agree with sign-off's figures.
if {$step eq "timing"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design mci_chip
  read_spef $::env(CHECK_SPEF)

  # Sign-off wrote its SDC with capacitance in fF
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(CHECK_SDC)

  set input [open $::env(CHECK_SIGNOFF)]
  set figures [dict get [json::json2dict [read $input]] figures]
  close $input
  set name $::env(CHECK_MODE)_$::env(CHECK_CORNER)
  set tolerance $::env(CHECK_TOLERANCE_NS)
  set failed 0
  foreach {kind min_max} {setup max hold min} {
    set figure ${kind}_slack_${name}_ns
    if {![dict exists $figures $figure]} {
      error "sign-off's report has no $figure"
    }
    set expected [dict get $figures $figure]
    set slack [expr {[sta::worst_slack_cmd $min_max] * 1e9}]
    set difference [expr {$slack - $expected}]
    set verdict [expr {abs($difference) <= $tolerance ? "agrees" : "differs"}]
    if {$verdict eq "differs"} {
      incr failed
    }
    puts $report [format "%s\t%s\t%s\t%.4f\t%.4f\t%+.4f\t%s" $::env(CHECK_MODE) $::env(CHECK_CORNER) $kind $slack \
      $expected $difference $verdict]
  }
  close $report
  if {$failed} {
    error "$failed slack figures of $name differ from sign-off by more than $tolerance ns"
  }
  exit
}

# Netlist with supplies, as the layout tool reads it
# Every instance that has a supply pin must have a net on it.
if {$step eq "supplies"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design mci_chip

  set block [ord::get_db_block]
  set open 0
  set counts {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
      } else {
        dict incr counts [[$iterm getNet] getName]
      }
    }
  }
  puts $report "netlist\t$::env(CHECK_NETLIST)\t[llength [$block getInsts]] instances"
  dict for {net count} $counts {
    puts $report "supply\t$net\t$count pins"
  }
  puts $report "unconnected\t$open supply pins"
  close $report
  if {$open > 0 || ![dict exists $counts VDD] || ![dict exists $counts VSS]} {
    error "$open supply pins unconnected in $::env(CHECK_NETLIST)"
  }
  exit
}

error "unknown step $step"
