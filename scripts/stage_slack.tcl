# Worst setup slack per pipeline stage

proc fail {message} {
  puts "FAIL stage slack: $message"
  exit 1
}

# Take the signed-off block, or a placed database with estimated parasitics and ideal clocks
set placed [expr {[info exists ::env(STAGE_PLACED)] && $::env(STAGE_PLACED) eq "1"}]
if {$placed} {
  set required {STAGE_LIBERTY STAGE_ODB STAGE_RC STAGE_SDC STAGE_REPORT}
  set readable {STAGE_ODB STAGE_RC STAGE_SDC}
  foreach name {STAGE_SPEF STAGE_SETUP_REPORT} {
    if {[info exists ::env($name)]} {
      fail "$name is set, but a placed database is timed with estimated parasitics and no sign-off report"
    }
  }
} else {
  set required {STAGE_LIBERTY STAGE_ODB STAGE_SPEF STAGE_SDC STAGE_SETUP_REPORT STAGE_REPORT}
  set readable {STAGE_ODB STAGE_SPEF STAGE_SDC STAGE_SETUP_REPORT}
}

# Check the inputs
foreach name $required {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(STAGE_LIBERTY) [lmap name $readable {set ::env($name)}]] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# Take the output stage, 10 once the output registers take the decisions, 11 while they copy S10
set output_stage 10
if {[info exists ::env(STAGE_OUTPUT)]} {
  set output_stage $::env(STAGE_OUTPUT)
}
if {$output_stage ni {10 11}} {
  fail "STAGE_OUTPUT $output_stage is neither 10 nor 11"
}
set update_stage 11

# Read the spread limit, which may only be lowered from the specification's 1.8 ns
set specified_spread 1.8
set spread_limit $specified_spread
if {[info exists ::env(STAGE_SPREAD)]} {
  if {![string is double -strict $::env(STAGE_SPREAD)] || $::env(STAGE_SPREAD) > $specified_spread} {
    fail "STAGE_SPREAD $::env(STAGE_SPREAD) is not a number of at most $specified_spread"
  }
  set spread_limit $::env(STAGE_SPREAD)
  puts "Spread limit lowered to $spread_limit ns by STAGE_SPREAD"
}

# Read the worst slack of the sign-off setup report
if {!$placed} {
  set reported {}
  set handle [open $::env(STAGE_SETUP_REPORT)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      lappend reported $slack
    }
  }
  close $handle
  if {![llength $reported]} {
    fail "no slack found in $::env(STAGE_SETUP_REPORT)"
  }
  set reported_worst [tcl::mathfunc::min {*}$reported]
  puts "Sign-off setup report: [llength $reported] paths, worst slack $reported_worst ns"
}

# Load the block at the slow corner in functional mode
# The constraints ask for clock arrivals to set the port budgets, so the parasitics are read again after them: a
# load set after that point reaches the delay calculation only through a fresh read. A placed database has no
# tree yet, so its clocks stay ideal and the port budgets count from the clock edge.
foreach liberty $::env(STAGE_LIBERTY) {
  read_liberty $liberty
}
puts "Reading $::env(STAGE_ODB)"
read_db $::env(STAGE_ODB)
if {$placed} {
  set instances [[ord::get_db_block] getInsts]
  set unplaced [llength [lsearch -all -exact [lmap inst $instances {$inst isPlaced}] 0]]
  if {![llength $instances] || $unplaced} {
    fail "$unplaced of [llength $instances] instances in $::env(STAGE_ODB) are not placed"
  }
} else {
  puts "Reading $::env(STAGE_SPEF)"
  read_spef $::env(STAGE_SPEF)
  set ::clock_tree_built 1
}
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(VEQ_MODE) func
set ::env(VEQ_FREE_SCAN_ENABLE) 0
read_sdc $::env(STAGE_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$placed} {
  puts "Estimating parasitics from placement with $::env(STAGE_RC)"
  source $::env(STAGE_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(STAGE_SPEF)
}

# Compare the worst slack with sign-off's, or name its endpoint where there is no sign-off report
set worst [worst_slack -max]
if {$placed} {
  set worst_endpoint ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    if {$worst_endpoint eq "" || [get_property $path slack] < $endpoint_slack} {
      set endpoint_slack [get_property $path slack]
      set worst_endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "Worst setup slack %.6f ns at %s, no sign-off report at placement" $worst $worst_endpoint]
} else {
  puts [format "Worst setup slack %.6f ns, sign-off report %.4f ns" $worst $reported_worst]
  if {abs($worst - $reported_worst) > 0.005} {
    fail [format "worst setup slack %.4f ns differs from the sign-off report's %.4f ns by more than 5 ps" \
      $worst $reported_worst]
  }
}

# Find the registers that capture the SRAM read data, behind buffers
proc captures_sram {inst} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      return [string match A_DOUT* [[$driver getMTerm] getName]]
    }
    if {![string match sg13g2_buf* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Name an RTL register: strip the synthesis suffix and the bit index
proc register_name {inst_name} {
  set name [string map {\\ {}} $inst_name]
  regsub {\$.*$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  return $name
}

# Count the taps
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_datapath\.g_tap\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> tap]} {
    set taps [expr {max($taps, $tap + 1)}]
  }
}
set linear_taps [expr {$taps - 3}]
if {$linear_taps < 1} {
  fail "found $taps taps in u_datapath"
}

# Map a datapath register to its stage, loop and role
# The role is logic, or copy for a register that only carries a value beside the logic of a forward stage. The
# regressor delay line and the step clones run beside S5 to S9 of the forward path and are counted there, so the
# update loop has stages of its own only where it has logic: the error signs and terms (S10) and the kernel (S11).
# Synthesis names a register after the net it drives, so a clock gate enable is the valid bit of the stage ahead of
# the gate, and a tap operand input is the third-order term (S3) or its delayed copy (S4).
proc classify {name} {
  global output_stage update_stage linear_taps
  set leaf [lindex [split $name .] end]

  # Output registers
  if {[string match out_* $name]} {
    return [list $output_stage forward logic]
  }

  # Kernel staging and parameter sets, loaded at a profile switch and not per symbol
  if {[regexp {^u_datapath\.(g_tap\[[0-9]+\]\.u_tap\.stage_(q|load|capture|open)|u_params\.)} $name]} {
    return [list 0 staging logic]
  }

  # Update loop
  if {[regexp {^(accumulator|coefficient)_[iq]$} $leaf]} {
    return [list $update_stage update logic]
  }
  if {$leaf eq "kernel_open"} {
    return [list [expr {$update_stage - 1}] update logic]
  }
  if {[regexp {^(term|error_for_[iq])_s([0-9]+)$} $leaf -> kind stage]} {
    return [list $stage update logic]
  }

  # Regressor delay line and step clones, beside the forward stage of the same number
  if {[regexp {^(regressor_[iq]|step)_s([0-9]+)$} $leaf -> kind stage]} {
    return [list $stage forward copy]
  }

  # Valid bits named after the clock gates they enable
  if {[regexp {\.u_gate_(?:[a-z]+_)?s([0-9]+)\.enable$} $name -> gated]} {
    return [list [expr {$gated - 1}] forward copy]
  }
  foreach {gate stage} {operand 3 product 4 term 9} {
    if {[string match *.u_gate_$gate.enable $name]} {
      return [list $stage forward copy]
    }
  }

  # Delay line and tap operands
  if {[regexp {^(delayed|v3_previous)_[iq]$} $leaf]} {
    return [list 4 forward copy]
  }
  if {[regexp {^u_datapath\.g_tap\[([0-9]+)\]\.u_tap\.operand_[iq]_next$} $name -> tap]} {
    if {$tap == $linear_taps} {
      return [list 3 forward logic]
    }
    if {$tap == $linear_taps + 1} {
      return [list 4 forward copy]
    }
    return {}
  }

  # Alignment copies of y beside the slicer, and symbol tags
  if {[regexp {^u_datapath\.u_output\.y_[iq]_s([0-9]+)$} $name -> stage] && $stage > 7} {
    return [list $stage forward copy]
  }
  if {[regexp {^(valid|frame_start|bypass|set|set_pipe|set_gain|set_slice|adapt|swap|swap_local)_s([0-9]+)$} \
      $leaf -> kind stage]} {
    return [list $stage forward copy]
  }

  # Forward path, by stage suffix
  if {[regexp {_s([0-9]+)$} $leaf -> stage]} {
    return [list $stage forward logic]
  }
  return {}
}

# Collect the worst slack at the data input of every register
puts "Timing the registers"
set cells [dict create]
set sram [list INF "" 0]
set unmatched [dict create]
set decision_registers 0
set unconstrained 0
foreach pin [get_pins -hierarchical */D] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set inst_name [string map {\\ {}} [$inst getName]]
  set name [register_name $inst_name]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack INF
  }

  if {[captures_sram $inst]} {
    lassign $sram sram_slack sram_name count
    if {$slack ne "INF" && ($sram_slack eq "INF" || $slack < $sram_slack)} {
      set sram [list $slack $inst_name [incr count]]
    } else {
      set sram [list $sram_slack $sram_name [incr count]]
    }
    continue
  }
  if {![string match u_datapath.* $name] && ![string match out_* $name]} {
    continue
  }
  if {[regexp {\.decision_[iq]_s10$} $name]} {
    incr decision_registers
  }

  set entry [classify $name]
  if {![llength $entry]} {
    dict incr unmatched $name
    continue
  }
  lassign $entry stage loop role
  if {$loop eq "forward" && ($stage < 1 || $stage > $output_stage)} {
    dict incr unmatched $name
    continue
  }
  if {$loop eq "update" && $stage ni [list [expr {$update_stage - 1}] $update_stage]} {
    dict incr unmatched $name
    continue
  }
  if {$loop eq "staging"} {
    set key staging
  } else {
    set key [list $stage $loop]
  }
  if {![dict exists $cells $key]} {
    dict set cells $key [dict create slack INF register "" count 0 logic 0 copy 0]
  }
  set cell [dict get $cells $key]
  dict incr cell count
  dict incr cell $role
  if {$slack eq "INF"} {
    incr unconstrained
  } elseif {[dict get $cell slack] eq "INF" || $slack < [dict get $cell slack]} {
    dict set cell slack $slack
    dict set cell register $inst_name
  }
  dict set cells $key $cell
}

# Write the table
set report [open $::env(STAGE_REPORT) w]
proc emit {line} {
  global report
  puts $line
  puts $report $line
}
proc shown {slack} {
  if {[string is double -strict $slack]} {
    return [format %.3f $slack]
  }
  return $slack
}
if {$placed} {
  emit "Worst setup slack per stage at the data input of each register, functional mode, slow corner,"
  emit "placement, estimated parasitics, ideal clocks"
  emit "database:    $::env(STAGE_ODB)"
  emit "parasitics:  estimated from placement with the layer RC of $::env(STAGE_RC)"
  emit "constraints: $::env(STAGE_SDC)"
  emit [format "worst setup slack %.6f ns at %s, the timer's own worst_slack (no sign-off setup report)" \
    $worst $worst_endpoint]
} else {
  emit "Worst setup slack per stage at the data input of each register, functional mode, slow corner"
  emit "database:    $::env(STAGE_ODB)"
  emit "parasitics:  $::env(STAGE_SPEF)"
  emit "constraints: $::env(STAGE_SDC)"
  emit [format "worst setup slack %.6f ns, sign-off setup report %.4f ns" $worst $reported_worst]
}
emit "output registers at S$output_stage, accumulators and coefficients at S$update_stage"
emit ""
emit [format "%-5s %9s %5s %6s  %-56s %9s %5s  %s" stage forward regs copies "worst forward register" \
  update regs "worst update register"]
set judged [dict create]
for {set stage 1} {$stage <= 11} {incr stage} {
  set line [format "%-5s" S$stage]
  set key [list $stage forward]
  if {[dict exists $cells $key]} {
    set cell [dict get $cells $key]
    append line [format " %9s %5d %6d  %-56s" [shown [dict get $cell slack]] [dict get $cell count] \
      [dict get $cell copy] [dict get $cell register]]
    if {$stage > 1} {
      dict set judged "S$stage forward" [dict get $cell slack]
    }
  } elseif {$stage <= $output_stage} {
    append line [format " %9s %5d %6d  %-56s" - 0 0 ""]
  } else {
    append line [format " %9s %5s %6s  %-56s" "" "" "" ""]
  }
  set key [list $stage update]
  if {[dict exists $cells $key]} {
    set cell [dict get $cells $key]
    append line [format " %9s %5d  %s" [shown [dict get $cell slack]] [dict get $cell count] \
      [dict get $cell register]]
    dict set judged "S$stage update" [dict get $cell slack]
  }
  emit [string trimright $line]
}
emit ""
emit "S1 forward is the input port stage and is left out of the spread. Copies are the delay-line, alignment, tag and"
emit "step registers that travel beside the logic of a forward stage and are timed with it. The update loop has logic"
emit "of its own only at S[expr {$update_stage - 1}] (error signs and terms) and S$update_stage (kernel)."
emit [format "SRAM read capture: %s ns at %s, %d registers (left out of the spread)" \
  [shown [lindex $sram 0]] [lindex $sram 1] [lindex $sram 2]]
if {[dict exists $cells staging]} {
  set cell [dict get $cells staging]
  emit [format "Kernel staging and parameter sets: %s ns at %s, %d registers (no stage)" \
    [shown [dict get $cell slack]] [dict get $cell register] [dict get $cell count]]
}

# Judge the spread over both columns
set low INF
set high INF
dict for {label slack} $judged {
  if {$slack eq "INF"} {
    continue
  }
  if {$low eq "INF" || $slack < [lindex $low 0]} {
    set low [list $slack $label]
  }
  if {$high eq "INF" || $slack > [lindex $high 0]} {
    set high [list $slack $label]
  }
}
set failures {}
if {$low eq "INF"} {
  lappend failures "no stage has a timed register"
} else {
  set spread [expr {[lindex $high 0] - [lindex $low 0]}]
  emit [format "spread %.3f ns from %s (%.3f) to %s (%.3f), limit %.2f ns" \
    $spread [lindex $high 1] [lindex $high 0] [lindex $low 1] [lindex $low 0] $spread_limit]
  if {$spread > $spread_limit} {
    lappend failures [format "spread %.3f ns over %.2f ns" $spread $spread_limit]
  }
}
if {$unconstrained} {
  emit "$unconstrained datapath registers have no timed path to their data input"
}

# Check that the map covers the netlist
if {[dict size $unmatched]} {
  emit "Datapath registers outside the stage map:"
  dict for {name count} $unmatched {
    emit [format "%6d  %s" $count $name]
  }
  lappend failures "[tcl::mathop::+ {*}[dict values $unmatched]] datapath registers outside the stage map"
}
if {$decision_registers && $output_stage == 10} {
  lappend failures "the netlist holds decision_*_s10 registers, so its output registers are S11 (STAGE_OUTPUT=11)"
}
if {!$decision_registers && $output_stage == 11} {
  lappend failures "the netlist holds no decision_*_s10 registers, so its output registers are S10 (STAGE_OUTPUT=10)"
}
for {set stage 1} {$stage <= $output_stage} {incr stage} {
  if {![dict exists $cells [list $stage forward]]} {
    lappend failures "forward stage S$stage has no register"
  } elseif {![dict get $cells [list $stage forward] logic]} {
    lappend failures "forward stage S$stage holds only copies"
  }
}
foreach stage [list [expr {$update_stage - 1}] $update_stage] {
  if {![dict exists $cells [list $stage update]]} {
    lappend failures "update stage S$stage has no register"
  }
}
set read_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        incr read_pins
      }
    }
  }
}
if {![lindex $sram 2] || [lindex $sram 2] != $read_pins} {
  lappend failures "[lindex $sram 2] registers capture the $read_pins connected SRAM read data pins"
}
close $report
puts "Wrote $::env(STAGE_REPORT)"

foreach failure $failures {
  puts "FAIL stage slack: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "PASS stage slack: spread %.3f ns within %.2f ns" $spread $spread_limit]
exit 0
