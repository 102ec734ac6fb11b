# Clock insertion delay and skew of the final layout at the slow and fast corners

set_thread_count $::env(REPORT_THREADS)
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}

# Views
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(REPORT_DEF)
read_sdc $::env(REPORT_SDC)

# The extraction rules have one RC corner, which both corners read. Only
# ports, pads' outside pins and outputs without loads may lack wires.
read_spef -corner slow $::env(REPORT_SPEF)
read_spef -corner fast $::env(REPORT_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $parasitics 0] -> unwired]
    || ![regexp {Found (\d+) partially unannotated drivers} [join $parasitics] -> mismatched]} {
  error "cannot read the parasitic annotation report"
}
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

# Delays are taken without the constraints' 5% OCV derate, so that the
# spread at one corner is the tree's own.
unset_timing_derate

set corners {slow fast}
set lines {}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Domains
# Every sink is a rising-edge pin, so a register on the falling edge of its
# clock is one that the source's fall reaches as a rise.
set edges {rise "rise -> rise" fall "fall -> rise"}
set domains {}
foreach clock {core_clk vid_clk spi_clk} {
  foreach corner $corners {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -digits 3
    set text [sta::redirect_string_end]
    set section ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line section]} {
        continue
      }
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> low high]} {
        dict set domains $clock $section $corner latency [list $low $high]
      }
      if {[regexp {^\s*(-?[\d.]+) skew$} $line -> skew]} {
        dict set domains $clock $section $corner skew $skew
      }
    }
  }
}

lappend lines "Clock insertion delay and skew in ns, without OCV derate, by the edge that the registers take"
lappend lines [format "%-15s | %-23s | %-23s" "" "slow" "fast"]
lappend lines [format "%-9s %-5s | %7s %7s %7s | %7s %7s %7s" Clock Edge min max skew min max skew]
foreach clock {core_clk vid_clk spi_clk} {
  if {![dict exists $domains $clock]} {
    error "no latency report for $clock"
  }
  foreach {edge section} $edges {
    if {![dict exists $domains $clock $section]} {
      continue
    }
    set row [format "%-9s %-5s" $clock $edge]
    foreach corner $corners {
      if {![dict exists $domains $clock $section $corner skew]} {
        error "no skew for $clock $section at the $corner corner"
      }
      lassign [dict get $domains $clock $section $corner latency] low high
      append row [format " | %7.3f %7.3f %7.3f" $low $high [dict get $domains $clock $section $corner skew]]
    }
    lappend lines $row
  }
}

# RAM clock pins against their read-data registers
# The RAM's own latency is the capture clock of its address check, the
# registers' latency the capture clock of each read path. The skew is the
# latest register against the RAM.
lappend lines ""
lappend lines "RAM clock pin against its read-data registers in ns: A_CLK latency, register latency and skew"
lappend lines [format "%-40s | %-31s | %-31s" "" "slow" "fast"]
lappend lines [format "%-40s | %7s %7s %7s %7s | %7s %7s %7s %7s" RAM A_CLK min max skew A_CLK min max skew]
set rams {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend rams [get_full_name $cell]
}
foreach ram [lsort $rams] {
  set row [format "%-40s" $ram]
  foreach corner $corners {
    set checks [find_timing_paths -to [get_pins $ram/A_ADDR*] -path_delay max -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $checks] == 0} {
      error "$ram has no address check at the $corner corner"
    }
    set ram_latency [[lindex $checks 0] target_clk_delay]

    set reads [find_timing_paths -from [get_pins $ram/A_CLK] -path_delay max -scenes $corner \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $reads] == 0} {
      error "$ram has no read path at the $corner corner"
    }
    set latencies {}
    foreach read $reads {
      lappend latencies [$read target_clk_delay]
    }
    set latencies [lsort -real $latencies]
    set skew [expr {[lindex $latencies end] - $ram_latency}]
    append row [format " | %7s %7s %7s %7s" [ns $ram_latency] [ns [lindex $latencies 0]] \
      [ns [lindex $latencies end]] [ns $skew]]
  }
  lappend lines $row
}

set output [open $::env(CLOCK_REPORT) w]
puts $output [join $lines \n]
close $output
