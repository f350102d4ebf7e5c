# Clock insertion delay and skew at one corner

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_SPEF CLOCK_LIBS CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK REPORT FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_SPEF) $::env(CLOCK_LIBS)] {
  if {![file readable $path]} {
    puts "CLOCK REPORT FAIL: $path cannot be read"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)

# Load the routed block with the corner's views and parasitics
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
puts "clock-report: $corner, [llength [get_cells *]] instances"

# Read the functional constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Time the block, which also finds every arrival
report_worst_slack -max
report_worst_slack -min

# Collect the rising arrival of the clock at each clock pin, late and early
proc arrivals {pins side clock} {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> found]
        || $found ne $clock} {
      puts "CLOCK REPORT FAIL: no arrival of $clock at [get_full_name $pin]"
      exit 1
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Find the registers that launch to an output or capture from an input, clocks aside
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk cfg_clk}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[get_property $end endpoint] instance]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 100 \
               -unique_paths_to_endpoint] {
  set start [get_property $end startpoint]
  if {![$start is_top_level_port]} {
    dict set port_registers [get_full_name [$start instance]] 1
  }
}

# Split each clock's sinks into registers and SRAMs, leaving the clock gates out
set lines {}
foreach clock {clk cfg_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "CLOCK REPORT FAIL: the constraints define no clock $clock"
    exit 1
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[string match sg13g2_*lgcp* $master]} {
      continue
    }
    if {[string match RM_IHPSG13_* $master]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    puts "CLOCK REPORT FAIL: $clock reaches no register"
    exit 1
  }

  # Take each register's arrival midway between early and late, so that the 5% derates cancel
  set late [arrivals $registers max $clock]
  set early [arrivals $registers min $clock]
  set middle [lmap a $early b $late {expr {($a + $b) / 2}}]
  set average [mean $middle]

  # Measure the port registers' distance from the mean, which the port budgets count from
  set offsets {}
  foreach pin $registers time $middle {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend offsets [expr {abs($time - $average)}]
    }
  }
  set port_skew [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : 0.0}]
  set line [format "%s %s registers %d insertion_min_ns %.3f insertion_mean_ns %.3f insertion_max_ns %.3f" \
    $corner $clock [llength $registers] [tcl::mathfunc::min {*}$middle] $average [tcl::mathfunc::max {*}$middle]]
  append line [format " skew_ns %.3f early_min_ns %.3f late_max_ns %.3f port_registers %d port_skew_ns %.3f" \
    [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $offsets] $port_skew]
  if {[llength $macros]} {
    set sram [lmap a [arrivals $macros min $clock] b [arrivals $macros max $clock] {expr {($a + $b) / 2}}]
    append line [format " srams %d sram_min_ns %.3f sram_max_ns %.3f" [llength $macros] \
      [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
  }
  puts "clock-report: $line"
  lappend lines $line
}

# Write the figures for the table
if {[info exists ::env(CLOCK_REPORT)]} {
  set report [open $::env(CLOCK_REPORT) w]
  puts $report [join $lines \n]
  close $report
  puts "clock-report: wrote $::env(CLOCK_REPORT)"
}
