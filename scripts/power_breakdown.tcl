# Power by class and by unit

proc fail {message} {
  puts "FAIL power breakdown: $message"
  exit 1
}

# Take the signed-off block, or a placed database with estimated parasitics and ideal clocks
set placed [expr {[info exists ::env(POWER_PLACED)] && $::env(POWER_PLACED) eq "1"}]
if {$placed} {
  set required {POWER_LIBERTY POWER_ODB POWER_RC POWER_SDC POWER_ACTIVITY POWER_SIGNOFF_REPORT POWER_REPORT}
  set readable {POWER_ODB POWER_RC POWER_SDC POWER_ACTIVITY POWER_SIGNOFF_REPORT}
  if {[info exists ::env(POWER_SPEF)]} {
    fail "POWER_SPEF is set, but a placed database is read with estimated parasitics"
  }
} else {
  set required {POWER_LIBERTY POWER_ODB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_SIGNOFF_REPORT POWER_REPORT}
  set readable {POWER_ODB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_SIGNOFF_REPORT}
}

# Check the inputs
foreach name $required {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(POWER_LIBERTY) [lmap name $readable {set ::env($name)}]] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# Check that the activity comes from sign-off's workload run on the placed netlist
# Sign-off's power check simulates the workload on the netlist of the database that it is given, at the design's
# period, and writes the activity of every pin before it extracts parasitics. On a placed database the check then
# stops at extraction, which finds no routed net. Any other outcome leaves the activity unproven.
if {$placed} {
  set run [file dirname [file normalize $::env(POWER_SIGNOFF_REPORT)]]
  if {[file normalize $::env(POWER_ACTIVITY)] ne [file join $run activity activity.tcl]} {
    fail "$::env(POWER_ACTIVITY) is not the activity of the sign-off run in $run"
  }
  set reader {import json, sys; power = json.load(open(sys.argv[1])).get("checks", {}).get("power", {});
print(power.get("status")); [print(item.get("name"), item.get("text")) for item in power.get("items", [])]}
  if {[catch {exec python3 -c $reader $::env(POWER_SIGNOFF_REPORT)} outcome]} {
    fail "$::env(POWER_SIGNOFF_REPORT) cannot be read: $outcome"
  }
  set lines [split $outcome \n]
  if {[lindex $lines 0] ne "error" || [llength $lines] != 2 || ![string match "run extraction found no routed net*" \
      [lindex $lines 1]]} {
    fail "sign-off's power check in $run did not stop at extraction alone: [join $lines {; }]"
  }
  puts "Sign-off's power run in $run simulated the workload and stopped at extraction, as on every placed database"
}

# Read sign-off's figures
set figures {power_mw internal_power_mw switching_power_mw clock_power_mw sequential_power_mw combinational_power_mw
  macro_power_mw}
set reader {import json, sys; figures = json.load(open(sys.argv[1])).get("figures", {});
print(*(figures.get(name) for name in sys.argv[2:]))}
if {!$placed} {
  if {[catch {exec python3 -c $reader $::env(POWER_SIGNOFF_REPORT) {*}$figures} values]} {
    fail "$::env(POWER_SIGNOFF_REPORT) cannot be read: $values"
  }
  foreach name $figures value $values {
    if {![string is double -strict $value]} {
      fail "$::env(POWER_SIGNOFF_REPORT) holds no $name figure"
    }
    set signoff($name) $value
  }
  if {$signoff(power_mw) <= 0} {
    fail "sign-off's power_mw is $signoff(power_mw)"
  }
  puts [format "Sign-off power_mw %.3f mW" $signoff(power_mw)]
}

# Load the block at the typical corner in functional mode
# The constraints ask for clock arrivals to set the port budgets, so the parasitics are read again after them: a
# load set after that point reaches the delay calculation only through a fresh read. A placed database has no
# tree yet, so its clocks stay ideal.
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
puts "Reading $::env(POWER_ODB)"
read_db $::env(POWER_ODB)
if {$placed} {
  set instances [[ord::get_db_block] getInsts]
  set unplaced [llength [lsearch -all -exact [lmap inst $instances {$inst isPlaced}] 0]]
  if {![llength $instances] || $unplaced} {
    fail "$unplaced of [llength $instances] instances in $::env(POWER_ODB) are not placed"
  }
} else {
  puts "Reading $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
  set ::clock_tree_built 1
}
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(VEQ_MODE) func
set ::env(VEQ_FREE_SCAN_ENABLE) 0
read_sdc $::env(POWER_SDC)
if {$placed} {
  puts "Estimating parasitics from placement with $::env(POWER_RC)"
  source $::env(POWER_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(POWER_SPEF)
}

# Check that every connected driver has parasitics
if {!$placed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated none
  set listed 0
  set missing 0
  foreach line [split $annotation \n] {
    regexp {^Found ([0-9]+) unannotated drivers} $line -> unannotated
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      fail "the parasitics report names $name, which is no pin of the block"
    }
    if {[$pin net] ne "NULL"} {
      incr missing
    }
  }
  if {$unannotated ne $listed} {
    fail "the parasitics report lists $listed unannotated drivers and counts $unannotated"
  }
  puts "$listed drivers without parasitics, of which $missing are connected"
  if {$missing} {
    fail "$missing connected drivers have no parasitics in $::env(POWER_SPEF)"
  }
}

# Apply the workload's activity
# The activity script keeps its figures in ::so and sets each pin and input port from them.
puts "Reading $::env(POWER_ACTIVITY)"
namespace eval ::so {}
if {[catch {source $::env(POWER_ACTIVITY)} message]} {
  fail "$::env(POWER_ACTIVITY) does not load: $message"
}
if {![array exists ::so::activity]} {
  fail "$::env(POWER_ACTIVITY) sets no activity"
}

# Check that the workload runs each clock at its constraint's period
# The timer gives the pins of an ungated clock tree the clock's own rate, not the workload's, so a workload that
# slowed or stopped a clock at its port would read too high here. Below a clock gate the workload's figures hold.
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set port [get_full_name $source]
    if {![info exists ::so::activity($port)]} {
      fail "the workload gives no activity for the clock port $port"
    }
    set rate [expr {2.0 / [$clock period]}]
    set density [lindex $::so::activity($port) 0]
    set workload_period($port) [expr {2.0 / $density}]
    puts [format "Clock %s: %.5g transitions per second in the workload, %.5g in the constraints" $port $density $rate]
    if {abs($density - $rate) > 0.01 * $rate} {
      fail [format "the workload runs %s at %.5g transitions per second, the constraints at %.5g" $port $density $rate]
    }
  }
}

# Find the registers
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Classify every instance and take its power
# Hold cells are the cells that repair_timing -hold inserts, named hold and a number, mostly sg13g2_dlygate4sd3_1
# and a few buffers. A buffer or inverter with a clock on its output is part of the clock tree before that rule.
puts "Classifying [llength [get_cells *]] instances"
set scene [sta::cmd_scene]
set pins 0
set origins [dict create user 0]
set no_liberty {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[$cell liberty_cell] eq "NULL"} {
    lappend no_liberty $master
    continue
  }

  # Count the pins with annotated activity, and find a clock on any output, connected or not
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
      set clocked 1
    }
    if {[$pin net] eq "NULL"} {
      continue
    }
    incr pins
    dict incr origins [lindex [get_property $pin activity] 2]
  }

  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set class sram
  } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
    set class gate
  } elseif {[dict exists $registers $name]} {
    set class flop
  } elseif {$clocked && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    set class clock
  } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
    set class physical
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class hold
  } else {
    set class logic
  }
  set class_of($name) $class
  set master_of($name) $master
  set power_of($name) [lrange [sta::instance_power $cell $scene] 0 3]
}
if {[llength $no_liberty]} {
  fail "no Liberty cell for [lsort -unique $no_liberty]"
}

# Check the annotated share of the pins
# The timer gives the pins of an ungated clock tree the clock's own rate (origin clock), which is also the
# workload's. The SRAM read data and the registers that capture it get no activity (origin unknown), because the
# SRAM model's clocked arcs stop the propagation. Only pins set from the workload count as annotated.
set annotated [dict get $origins user]
set annotated_share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
set others [join [lmap {origin count} [dict remove $origins user] {list $count $origin}] ", "]
if {$others eq ""} {
  set others none
}
puts [format "%d of %d pins carry the workload's activity (%.2f %%), others: %s" $annotated $pins \
  $annotated_share $others]
if {$annotated_share < 95.0} {
  fail [format "only %.2f %% of %d pins carry annotated activity, at least 95 %% needed" $annotated_share $pins]
}

# Map each net to its driver and each instance to its input nets
# Clock, scan and reset pins lead into the tree, the chains and the reset network, not into a unit's logic.
set block [ord::get_db_block]
set not_followed {CLK SCD SCE RESET_B SET_B}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set inputs($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver([$net getId]) $name
    } elseif {[[$iterm getMTerm] getName] ni $not_followed} {
      lappend inputs($name) [$net getId]
    }
  }
}

# Name the unit of a hierarchical instance
# The taps and the other units of u_datapath each get a row, every other top-level instance one row. Registers
# that drive a module output take the parent's net name, so they are counted in the parent's row.
proc unit_of_name {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[lindex $parts 0] eq "u_datapath" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# Give each clock tree cell the unit of the clock gate at the root of its subtree
# The ungated tree from the clock ports to every gate, register and SRAM, with its delay buffers and dummy loads,
# is a row of its own.
proc clock_unit {name} {
  global class_of inputs driver clock_unit_of
  if {[info exists clock_unit_of($name)]} {
    return $clock_unit_of($name)
  }
  set unit "clock tree"
  foreach net $inputs($name) {
    if {![info exists driver($net)]} {
      continue
    }
    set source $driver($net)
    if {$class_of($source) eq "clock"} {
      set unit [clock_unit $source]
    } elseif {$class_of($source) eq "gate"} {
      set unit [unit_of_name $source]
    }
  }
  set clock_unit_of($name) $unit
  return $unit
}

# Name the units of registers, gates, SRAMs and logic with a hierarchical name
set frontier {}
foreach name [array names class_of] {
  switch -- $class_of($name) {
    clock {
      set unit_of($name) [clock_unit $name]
    }
    physical {
      set unit_of($name) "fill and antenna cells"
    }
    default {
      set unit [unit_of_name $name]
      if {$unit ne "" || $class_of($name) in {flop gate sram}} {
        if {$unit eq ""} {
          set unit "top/unassigned"
        }
        set unit_of($name) $unit
        lappend frontier $name
      }
    }
  }
}
set named [llength $frontier]

# Trace the unnamed logic to the unit of the nearest cell it feeds
while {[llength $frontier]} {
  set following {}
  foreach name $frontier {
    foreach net $inputs($name) {
      if {![info exists driver($net)]} {
        continue
      }
      set source $driver($net)
      if {[info exists unit_of($source)] || $class_of($source) ni {logic hold}} {
        continue
      }
      set unit_of($source) $unit_of($name)
      lappend following $source
    }
  }
  set frontier $following
}
set traced 0
set left 0
foreach name [array names class_of] {
  if {[info exists unit_of($name)]} {
    if {$class_of($name) in {logic hold} && [unit_of_name $name] eq ""} {
      incr traced
    }
  } else {
    set unit_of($name) "top/unassigned"
    incr left
  }
}
puts "$named cells placed in a unit by name, $traced logic cells traced to the unit they feed, $left left unassigned"

# Read the power budget by class
if {![info exists ::env(POWER_BUDGET)] || ![file readable $::env(POWER_BUDGET)]} {
  fail "POWER_BUDGET is not set or cannot be read"
}
set budget [dict create]
set budget_label [dict create]
set handle [open $::env(POWER_BUDGET)]
set budget_lines [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
foreach line $budget_lines {
  set fields [split $line ,]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
    fail "$::env(POWER_BUDGET) has a line that is not class,cells,budget: $line"
  }
  dict set budget [lindex $fields 0] [lindex $fields 2]
  dict set budget_label [lindex $fields 0] [lindex $fields 1]
}
foreach key {clock gate flop hold logic sram physical total} {
  if {![dict exists $budget $key]} {
    fail "$::env(POWER_BUDGET) gives no budget for $key"
  }
}

# Sum the power by class and by unit
set classes {
  clock "clock tree buffers and inverters"
  gate "clock gates"
  flop "flip-flops"
  hold "hold cells"
  logic "other logic"
  sram "SRAMs"
  physical "fill and antenna cells"
}
proc add {row watts} {
  if {![llength $row]} {
    set row {0 0.0 0.0 0.0 0.0}
  }
  list [expr {[lindex $row 0] + 1}] {*}[lmap sum [lrange $row 1 end] part $watts {expr {$sum + $part}}]
}
set by_class [dict create]
set by_unit [dict create]
set design {}
set clock_cells [dict create]
set hold_cells [dict create]
foreach name [array names class_of] {
  foreach {table key} [list by_class $class_of($name) by_unit $unit_of($name)] {
    set row {}
    if {[dict exists [set $table] $key]} {
      set row [dict get [set $table] $key]
    }
    dict set $table $key [add $row $power_of($name)]
  }
  set design [add $design $power_of($name)]
  if {$class_of($name) eq "clock"} {
    dict incr clock_cells $master_of($name)
  } elseif {$class_of($name) eq "hold"} {
    dict incr hold_cells $master_of($name)
  }
}

# Hold both tables to the total of every instance and to the timer's own total
# The timer adds up the design in single precision, which leaves its total a few parts in 1e5 below the sum of
# the instances, so it is held to 1e-4. Sign-off's figure is the sum of the instances.
set total_mw [expr {[lindex $design 4] * 1e3}]
set timer_mw [expr {[lindex [sta::design_power $scene] 3] * 1e3}]
set failures {}
foreach {table label} {by_class class by_unit unit} {
  set count 0
  set sum 0.0
  foreach row [dict values [set $table]] {
    incr count [lindex $row 0]
    set sum [expr {$sum + [lindex $row 4] * 1e3}]
  }
  if {$count != [lindex $design 0] || abs($sum - $total_mw) > 1e-9 * $total_mw} {
    lappend failures [format "the %s rows hold %d cells and %.6f mW, the design %d cells and %.6f mW" $label $count \
      $sum [lindex $design 0] $total_mw]
  }
}
if {abs($timer_mw - $total_mw) > 1e-4 * $total_mw} {
  lappend failures [format "the instances sum to %.6f mW, the timer's total is %.6f mW" $total_mw $timer_mw]
}

# Compare the total, its parts and sign-off's groups of cells with sign-off's figures
# Sign-off groups the clock gates with the tree, and the hold cells with the other logic.
proc sum_mw {table keys} {
  set sum 0.0
  foreach key $keys {
    if {[dict exists $table $key]} {
      set sum [expr {$sum + [lindex [dict get $table $key] 4] * 1e3}]
    }
  }
  return $sum
}
if {!$placed} {
  set comparison [list \
    power_mw "total" $total_mw \
    internal_power_mw "internal" [expr {[lindex $design 1] * 1e3}] \
    switching_power_mw "switching" [expr {[lindex $design 2] * 1e3}] \
    clock_power_mw "clock (tree and gates)" [sum_mw $by_class {clock gate}] \
    sequential_power_mw "sequential (flip-flops)" [sum_mw $by_class flop] \
    combinational_power_mw "combinational (other cells)" [sum_mw $by_class {hold logic physical}] \
    macro_power_mw "macro (SRAMs)" [sum_mw $by_class sram]]
  set difference [expr {100.0 * ($total_mw - $signoff(power_mw)) / $signoff(power_mw)}]
  foreach {name label measured} $comparison {
    if {abs($measured - $signoff($name)) > max(0.02 * $signoff($name), 0.01)} {
      lappend failures [format "%s %.3f mW differs from sign-off's %s %.3f mW by more than 2 %%" $label $measured \
        $name $signoff($name)]
    }
  }
}

# Estimate the switching power of the ideal clock nets that the clock ports drive
# Before the tree is built every clock port drives its registers and gates directly, and estimate_parasitics
# gives clock nets no wire. The timer counts a net's power at its driving cell, so these nets stay outside the
# total. Their pin load is shown beside it.
if {$placed} {
  set voltage ""
  foreach library [get_libs *] {
    if {[string match sg13g2_stdcell* [get_name $library]]} {
      set voltage [[$library default_operating_conditions] voltage]
    }
  }
  if {$voltage eq ""} {
    fail "no standard cell library among $::env(POWER_LIBERTY)"
  }
  set port_nets {}
  set port_nets_mw 0.0
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set net [get_nets [get_full_name $source]]
      set capacitance [sta::Net_capacitance $net $scene max]
      set density [lindex [get_property $source activity] 0]
      set net_mw [expr {0.5 * $capacitance * $voltage * $voltage * $density * 1e3}]
      set port_nets_mw [expr {$port_nets_mw + $net_mw}]
      lappend port_nets [format "%s %.3f pF %.3f mW" [get_full_name $source] [expr {$capacitance * 1e12}] $net_mw]
    }
  }
}

# Write the tables
set report [open $::env(POWER_REPORT) w]
proc emit {line} {
  global report
  puts $line
  puts $report $line
}
proc row {label row total_mw} {
  lassign $row count internal switching leakage total
  format "%-34s %7d %10.3f %10.3f %10.4f %10.3f %6.1f" $label $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100e3 * $total / $total_mw}]
}
proc heading {label} {
  format "%-34s %7s %10s %10s %10s %10s %6s" $label cells internal switching leakage total %
}
if {$placed} {
  set periods [join [lmap clock [all_clocks] {format "%s %.4f ns" [get_name $clock] [expr {[$clock period] * 1e9}]}] \
    ", "]
  set simulated [join [lmap port [lsort [array names workload_period]] {format "%s %.4f ns (%.1f MHz)" $port \
    [expr {$workload_period($port) * 1e9}] [expr {1e-6 / $workload_period($port)}]}] ", "]
  set hold_count 0
  if {[dict exists $by_class hold]} {
    set hold_count [lindex [dict get $by_class hold] 0]
  }
  emit "Power estimate on the sustained workload, typical corner, functional mode, in mW"
  emit "placement, estimated parasitics, ideal clocks: no clock tree and no routed wires yet, clock nets with their"
  emit "pin load only, and only the $hold_count hold cells of the placement repair, ahead of the repair after the tree"
  emit "database:    $::env(POWER_ODB)"
  emit "parasitics:  estimated from placement with the layer RC of $::env(POWER_RC)"
  emit "activity:    $::env(POWER_ACTIVITY)"
  emit "             each pin of this placed netlist, from the workload that sign-off's power check simulated on it"
  emit "             with $simulated"
  emit "constraints: $::env(POWER_SDC), $periods"
  emit [format "annotated pins %d of %d (%.2f %%), others: %s" $annotated $pins $annotated_share $others]
  emit [format "total %.3f mW (timer's own sum %.3f mW)" $total_mw $timer_mw]
  emit [format "clock port nets outside the total, pin load only: %s, together %.3f mW" [join $port_nets ", "] \
    $port_nets_mw]
} else {
  emit "Power on the sustained workload, typical corner, functional mode, in mW"
  emit "database:    $::env(POWER_ODB)"
  emit "parasitics:  $::env(POWER_SPEF)"
  emit "activity:    $::env(POWER_ACTIVITY)"
  emit "constraints: $::env(POWER_SDC)"
  emit [format "annotated pins %d of %d (%.2f %%), others: %s" $annotated $pins $annotated_share $others]
  emit [format "total %.3f mW (timer's own sum %.3f mW), sign-off power_mw %.3f mW, difference %+.3f %%" $total_mw \
    $timer_mw $signoff(power_mw) $difference]
}
emit ""
emit [heading class]
foreach {key label} $classes {
  set counted {0 0.0 0.0 0.0 0.0}
  if {[dict exists $by_class $key]} {
    set counted [dict get $by_class $key]
  }
  emit [row $label $counted $total_mw]
}
emit [row total $design $total_mw]
emit ""

# Hold each class and the total to the budget at 150 MHz
# At placement the tree, its hold cells and the routed wires are not there yet, so the budget is shown there but
# judged only on a routed block.
emit [format "%-34s %10s %10s %10s" "budget at 150 MHz" measured budget margin]
foreach key [dict keys $budget] {
  if {$key eq "total"} {
    set measured $total_mw
  } else {
    set measured [expr {[dict exists $by_class $key] ? [lindex [dict get $by_class $key] 4] * 1e3 : 0.0}]
  }
  set limit [dict get $budget $key]
  set verdict ""
  # Compare at the report's precision, since fill cells draw a few picowatts of leakage
  if {$measured > $limit + 0.0005} {
    set verdict "over budget"
    if {!$placed} {
      lappend failures [format "%s draw %.3f mW against a budget of %.3f mW" [dict get $budget_label $key] \
        $measured $limit]
    }
  }
  emit [format "%-34s %10.3f %10.3f %+10.3f %s" [dict get $budget_label $key] $measured $limit \
    [expr {$limit - $measured}] $verdict]
}
emit ""

# Order the units: taps, other datapath units, other top-level instances, then the tree and the rest
set last {"clock tree" "top/unassigned" "fill and antenna cells"}
set hierarchy {}
foreach unit [dict keys $by_unit] {
  if {$unit ni $last} {
    lappend hierarchy $unit
  }
}
set hierarchy [lsort -dictionary $hierarchy]
set units [concat [lsearch -all -inline $hierarchy u_datapath.g_tap*] \
  [lsearch -all -inline -not $hierarchy u_datapath.g_tap*]]
foreach unit $last {
  if {[dict exists $by_unit $unit]} {
    lappend units $unit
  }
}
emit [heading unit]
foreach unit $units {
  emit [row $unit [dict get $by_unit $unit] $total_mw]
}
emit [row total $design $total_mw]
emit ""
emit "Clock gates are counted in their own unit, and clock tree cells below a gate in the gate's unit. Logic"
emit "without a hierarchical name is counted in the unit of the nearest register, gate or SRAM that it feeds."
emit "top/unassigned holds the top level's own registers and the logic that feeds them, and cells that feed only"
emit "ports, scan chains or resets."
emit ""

# Set the figures beside sign-off's
if {!$placed} {
  emit [format "%-34s %10s %10s %10s" "compared with sign-off" here sign-off difference]
  foreach {name label measured} $comparison {
    set change -
    if {$signoff($name) > 0} {
      set change [format "%+.3f %%" [expr {100.0 * ($measured / $signoff($name) - 1)}]]
    }
    emit [format "%-34s %10.3f %10.3f %10s" $label $measured $signoff($name) $change]
  }
  emit ""
}

# List the clock tree and hold cells by type
emit "clock tree buffers and inverters by cell"
foreach master [lsort -dictionary [dict keys $clock_cells]] {
  emit [format "  %-30s %6d" $master [dict get $clock_cells $master]]
}
emit "hold cells by cell"
foreach master [lsort -dictionary [dict keys $hold_cells]] {
  emit [format "  %-30s %6d" $master [dict get $hold_cells $master]]
}
close $report
puts "Wrote $::env(POWER_REPORT)"

foreach failure $failures {
  puts "FAIL power breakdown: $failure"
}
if {[llength $failures]} {
  exit 1
}
if {$placed} {
  puts [format "PASS power breakdown: %.3f mW estimated at placement, and %.3f mW on the clock port nets" $total_mw \
    $port_nets_mw]
} else {
  puts [format "PASS power breakdown: %.3f mW, sign-off %.3f mW (%+.3f %%)" $total_mw $signoff(power_mw) $difference]
}
exit 0
