# Spare groups of the final layout, with the clock and reset nets near each group by domain

foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_def $::env(SPARE_DEF)

# Constraints
# The layout's own SDC names the slow library in its driving cells, and only
# the typical one is loaded here, so the name is changed to it. Sign-off
# writes its effective SDC in fF. Only the clocks are used here, so the
# layout's SDC, in pF, reads as well.
set cell_library [get_name [lindex [get_libs sg13g2_stdcell_*] 0]]
set input [open $::env(SPARE_SDC)]
set constraints [read $input]
close $input
regsub -all -- {-library \S+} $constraints "-library $cell_library" constraints
set sdc_copy [file join $::env(SPARE_WORK) spare_list.sdc]
set output [open $sdc_copy w]
puts $output $constraints
close $output
set_cmd_units -time ns -capacitance fF
read_sdc $sdc_copy

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_um 300.0
set serve_um 200.0
set fanout_limit 8

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Groups
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> number role]} {
    set box [$inst getBBox]
    dict lappend groups spare_g$number [list $role [[$inst getMaster] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $groups] == 0} {
  error "no spare group in $::env(SPARE_DEF)"
}

# Drivers up a tree
# A clock leaf is traced up through buffers and inverters to the clock gates
# above it, and a reset net to the register or port that drives its tree. A
# net driven by a tie cell is a constant, not a reset.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc passes {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc gates_above {net} {
  set gates {}
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      lappend gates [regsub {\.u_cell$} [$inst getName] {}]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[passes $inst]} {
      set net [input_net $inst]
    } else {
      break
    }
  }
  return $gates
}
proc reset_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : ""}]
    }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return ""
    }
    if {![passes $inst]} {
      return [$inst getName]
    }
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Clock and reset sinks by domain
# all_registers -clock core_clk (and -rise_clock core_clk) returned the
# registers of every clock in this OpenROAD, so the domain of a register is
# taken from the clocks at its own clock pin. A spare flop takes the rising
# edge, so a net that also clocks a register on the falling edge (through a
# local inverter) or a RAM is no place for it.
set domains {}
set rising [dict create]
foreach clock [all_clocks] {
  lappend domains [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    dict set rising [get_full_name $pin] 1
  }
}
set clock_nets [dict create]
set registers [dict create]
set excluded [dict create]
set reset_sinks [dict create]
set reset_roots [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  if {![dict exists $rising [get_full_name $pin]] || [[$inst getMaster] isBlock]} {
    dict set excluded [$net getName] 1
  }
  set reset [$inst findITerm RESET_B]
  foreach clock $clocks {
    set domain [get_name $clock]
    dict set clock_nets $domain [$net getName] $net
    if {![[$inst getMaster] isBlock]} {
      dict lappend registers $domain [centre $inst]
    }
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
      set reset_net [$reset getNet]
      if {![dict exists $reset_roots [$reset_net getName]]} {
        dict set reset_roots [$reset_net getName] [reset_root $reset_net]
      }
      if {[dict get $reset_roots [$reset_net getName]] ne ""} {
        dict lappend reset_sinks [list $domain [$reset_net getName]] [centre $inst]
      }
    }
  }
}

# A clock with no register of its own (the forwarded output clock) takes no
# spare flop, so it gets no columns.
set domains [lsort [dict keys $registers]]

# Loads and sink centres of every clock net with room
set clock_sinks [dict create]
dict for {domain nets} $clock_nets {
  dict for {name net} $nets {
    if {[dict exists $excluded $name]} {
      continue
    }
    set loads [llength [$net getBTerms]]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
        lappend sinks [centre [$iterm getInst]]
      }
    }
    if {$loads < $fanout_limit} {
      dict set clock_sinks $domain $name [list $loads $sinks [gates_above $net]]
    }
  }
}

proc nearest {x y sinks} {
  set best Inf
  foreach sink $sinks {
    lassign $sink sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# List
set idle_clocks {}
foreach clock [all_clocks] {
  if {![dict exists $registers [get_name $clock]]} {
    lappend idle_clocks [get_name $clock]
  }
}
set idle_clocks [lsort $idle_clocks]
set header {group x_um y_um cells}
foreach domain $domains {
  lappend header ${domain}_registers ${domain}_clock_net ${domain}_clock_loads ${domain}_clock_um ${domain}_clock_gates \
    ${domain}_root_net ${domain}_root_um ${domain}_reset_net ${domain}_reset_root ${domain}_reset_um ${domain}_new_flop
}
set lines [list \
  "# mci_chip spare groups, written by scripts/spare_list.tcl from [file tail $::env(SPARE_DEF)] and [file tail $::env(SPARE_SDC)]" \
  "# Clocks without registers, which get no columns: [join $idle_clocks { }]" \
  "# Distances are Manhattan in um, from the group centre to the centre of the net's nearest sink cell (RESET_B sinks for reset nets). A clock net is listed only with fewer than $fanout_limit loads and with rising-edge flops alone, and every net only within [format %.0f $reach_um] um. clock_gates lists the clock gates above the nearest such leaf, nearest first. root_net is the nearest such leaf with no gate above it but at most one (the domain's root gate). A reset net is one whose tree starts at a register or a port (reset_root); nets tied by a tie cell are left out. A group serves a domain that has registers within [format %.0f $serve_um] um of its centre, and can take a new flop of it (new_flop yes) where a clock leaf and a reset net are listed, or a flop without reset (new_flop no reset) where only a leaf is." \
  [join $header \t]]
set none "none within [format %.0f $reach_um] um"
foreach group [lsort -dictionary [dict keys $groups]] {
  set cells {}
  set left Inf
  set bottom Inf
  set right -Inf
  set top -Inf
  foreach cell [lsort -index 0 -dictionary [dict get $groups $group]] {
    lassign $cell role master x_min y_min x_max y_max
    lappend cells $role=$master
    set left [expr {min($left, $x_min)}]
    set bottom [expr {min($bottom, $y_min)}]
    set right [expr {max($right, $x_max)}]
    set top [expr {max($top, $y_max)}]
  }
  set x [expr {($left + $right) / 2.0 / $dbu}]
  set y [expr {($bottom + $top) / 2.0 / $dbu}]
  set row [list $group [format %.2f $x] [format %.2f $y] [join $cells ,]]

  foreach domain $domains {
    set served 0
    foreach register [dict get $registers $domain] {
      lassign $register register_x register_y
      if {abs($register_x - $x) + abs($register_y - $y) <= $serve_um} {
        incr served
      }
    }
    lappend row $served

    # Nearest leaf with room, and nearest one under the root gate alone
    set best [list Inf "" "" ""]
    set root [list Inf ""]
    if {[dict exists $clock_sinks $domain]} {
      dict for {name entry} [dict get $clock_sinks $domain] {
        lassign $entry loads sinks gates
        set distance [nearest $x $y $sinks]
        if {$distance < [lindex $best 0]} {
          set best [list $distance $name $loads $gates]
        }
        if {[llength $gates] <= 1 && $distance < [lindex $root 0]} {
          set root [list $distance $name]
        }
      }
    }
    lassign $best distance name loads gates
    set has_clock [expr {$distance <= $reach_um}]
    if {$has_clock} {
      lappend row $name $loads [format %.1f $distance] [expr {[llength $gates] ? [join $gates <] : "none"}]
    } else {
      lappend row $none - - -
    }
    lassign $root distance name
    if {$distance <= $reach_um} {
      lappend row $name [format %.1f $distance]
    } else {
      lappend row $none -
    }

    # Nearest reset net of the domain
    set best [list Inf ""]
    dict for {key sinks} $reset_sinks {
      lassign $key reset_domain name
      if {$reset_domain ne $domain} {
        continue
      }
      set distance [nearest $x $y $sinks]
      if {$distance < [lindex $best 0]} {
        set best [list $distance $name]
      }
    }
    lassign $best distance name
    set has_reset [expr {$distance <= $reach_um}]
    if {$has_reset} {
      lappend row $name [dict get $reset_roots $name] [format %.1f $distance]
    } else {
      lappend row $none - -
    }
    lappend row [expr {$served == 0 ? "-" : $has_clock && $has_reset ? "yes" : $has_clock ? "no reset" : "no"}]
  }
  lappend lines [join $row \t]
}

set output [open $::env(SPARE_LIST) w]
puts $output [join $lines \n]
close $output
puts "spare_list: [dict size $groups] groups, domains [join $domains {, }]"
