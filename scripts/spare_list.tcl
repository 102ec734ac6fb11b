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
set domains [lsort $domains]
set clock_nets [dict create]
set registers [dict create]
set excluded [dict create]
set reset_sinks [dict create]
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
      dict lappend reset_sinks [list $domain [[$reset getNet] getName]] [centre $inst]
    }
  }
}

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
      dict set clock_sinks $domain $name [list $loads $sinks]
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
set header {group x_um y_um cells}
foreach domain $domains {
  lappend header ${domain}_registers ${domain}_clock_net ${domain}_clock_loads ${domain}_clock_um \
    ${domain}_reset_net ${domain}_reset_um ${domain}_new_flop
}
set lines [list \
  "# mci_chip spare groups, written by scripts/spare_list.tcl from [file tail $::env(SPARE_DEF)] and [file tail $::env(SPARE_SDC)]" \
  "# Distances are Manhattan in um, from the group centre to the centre of the net's nearest sink cell (RESET_B sinks for reset nets). A clock net is listed only with fewer than $fanout_limit loads and with rising-edge flops alone, and every net only within [format %.0f $reach_um] um. A group serves a domain that has registers within [format %.0f $serve_um] um of its centre, and can take a new flop of it (new_flop yes) where both nets are listed." \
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
    if {[dict exists $registers $domain]} {
      foreach register [dict get $registers $domain] {
        lassign $register register_x register_y
        if {abs($register_x - $x) + abs($register_y - $y) <= $serve_um} {
          incr served
        }
      }
    }
    lappend row $served
    set usable 1
    set best_net ""
    set best Inf
    set best_loads ""
    if {[dict exists $clock_sinks $domain]} {
      dict for {name entry} [dict get $clock_sinks $domain] {
        lassign $entry loads sinks
        set distance [nearest $x $y $sinks]
        if {$distance < $best} {
          set best $distance
          set best_net $name
          set best_loads $loads
        }
      }
    }
    if {$best <= $reach_um} {
      lappend row $best_net $best_loads [format %.1f $best]
    } else {
      lappend row $none - -
      set usable 0
    }

    set best_net ""
    set best Inf
    dict for {key sinks} $reset_sinks {
      lassign $key reset_domain name
      if {$reset_domain ne $domain} {
        continue
      }
      set distance [nearest $x $y $sinks]
      if {$distance < $best} {
        set best $distance
        set best_net $name
      }
    }
    if {$best <= $reach_um} {
      lappend row $best_net [format %.1f $best]
    } else {
      lappend row $none -
      set usable 0
    }
    lappend row [expr {$served == 0 ? "-" : $usable ? "yes" : "no"}]
  }
  lappend lines [join $row \t]
}

set output [open $::env(SPARE_LIST) w]
puts $output [join $lines \n]
close $output
puts "spare_list: [dict size $groups] groups, domains [join $domains {, }]"
