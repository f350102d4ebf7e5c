# Register fanout and clone list

set register_masters {^sg13g2_s?df}

proc fail {message} {
  puts "FAIL register fanout: $message"
  exit 1
}

# The rule's registers, limit and load count, which the flow's fanout cloning also reads
source scripts/datapath_registers.tcl

# Pick the mode: before writes the figures of a placed run without the clones, after checks the final block
set mode after
if {[info exists ::env(CLONE_MODE)]} {
  set mode $::env(CLONE_MODE)
}
if {$mode ni {before after}} {
  fail "CLONE_MODE $mode is neither before nor after"
}

# Check the inputs
set required(before) {REGFAN_LIBERTY REGFAN_SDC REGFAN_BEFORE_ODB REGFAN_BEFORE_RUN REGFAN_BEFORE_TSV}
set required(after) {REGFAN_LIBERTY REGFAN_SDC REGFAN_ODB REGFAN_SPEF REGFAN_BEFORE_TSV REGFAN_REPORT}
foreach name $required($mode) {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set inputs [concat $::env(REGFAN_LIBERTY) [list $::env(REGFAN_SDC)]]
if {$mode eq "before"} {
  lappend inputs $::env(REGFAN_BEFORE_ODB)
} else {
  lappend inputs $::env(REGFAN_ODB) $::env(REGFAN_SPEF) $::env(REGFAN_BEFORE_TSV)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# Read the limit, which may only be lowered from the specification's 16
set specified_limit 16
set fanout_limit $specified_limit
if {$::register_fanout_limit != $specified_limit} {
  fail "scripts/datapath_registers.tcl sets the limit to $::register_fanout_limit, not the specification's $specified_limit"
}
if {[info exists ::env(REGFAN_LIMIT)]} {
  if {![string is integer -strict $::env(REGFAN_LIMIT)] || $::env(REGFAN_LIMIT) > $specified_limit} {
    fail "REGFAN_LIMIT $::env(REGFAN_LIMIT) is not an integer of at most $specified_limit"
  }
  set fanout_limit $::env(REGFAN_LIMIT)
  puts "Limit lowered to $fanout_limit by REGFAN_LIMIT"
}

# Find the source of a net behind buffers and inverters
proc net_source {net} {
  global repeater_masters
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list unconnected]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return [list constant [$inst getName]]
    }
    if {![regexp $repeater_masters $master]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
    if {[string match *inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
  }
  return [list deep [$net getName]]
}

# Find the enable that a register clock passes through, or the clock source
proc clock_source {net} {
  set source [net_source $net]
  if {[lindex $source 0] eq "pin"} {
    set gate [[ord::get_db_block] findInst [lindex $source 1]]
    set enable [$gate findITerm GATE]
    if {$enable ne "NULL"} {
      return [list gate [net_source [$enable getNet]]]
    }
  }
  return $source
}

# Name an RTL register: strip the bit index and the synthesis suffix, and fold the generate indices
proc register_name {inst_name} {
  set name [string map {\\ {}} $inst_name]
  regsub {\$.*$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Load the design at the slow corner in functional mode
proc load_design {odb spef} {
  foreach liberty $::env(REGFAN_LIBERTY) {
    read_liberty $liberty
  }
  puts "Reading $odb"
  read_db $odb
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::env(VEQ_MODE) func
  set ::env(VEQ_FREE_SCAN_ENABLE) 0
  if {$spef eq ""} {
    read_sdc $::env(REGFAN_SDC)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    return
  }

  # Time the routed block as sign-off does, reading the parasitics again after the constraints have asked for
  # clock arrivals, so that their output loads reach the delay calculation
  puts "Reading $spef"
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(REGFAN_SDC)
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
}

# Measure the loads and the worst setup slack at the outputs of every register
proc measure_registers {} {
  global register_masters
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $register_masters [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr loads [net_loads [$iterm getNet]]
      }
    }
    dict set registers [string map {\\ {}} [$inst getName]] [list $loads INF]
  }
  foreach pin [concat [get_pins -quiet */Q] [get_pins -quiet */Q_N]] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {![dict exists $registers $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    lassign [dict get $registers $name] loads worst
    if {$worst eq "INF" || $slack < $worst} {
      dict set registers $name [list $loads $slack]
    }
  }
  return $registers
}

# Keep the lower of two slacks, where an unconstrained one gives way
proc lower_slack {first second} {
  if {$first eq "INF" || ($second ne "INF" && $second < $first)} {
    return $second
  }
  return $first
}

# Print a slack to the picosecond
proc shown {slack} {
  if {[string is double -strict $slack]} {
    return [format %.3f $slack]
  }
  return $slack
}

# Write the figures of the run without the clones, one line per RTL register
if {$mode eq "before"} {
  load_design $::env(REGFAN_BEFORE_ODB) ""
  puts "Measuring the registers"
  set registers [measure_registers]
  if {![dict size $registers]} {
    fail "no registers found in $::env(REGFAN_BEFORE_ODB)"
  }
  set rows [dict create]
  dict for {name entry} $registers {
    lassign $entry loads slack
    set register [register_name $name]
    if {![dict exists $rows $register]} {
      dict set rows $register [list 0 0 INF]
    }
    lassign [dict get $rows $register] bits most worst
    dict set rows $register [list [incr bits] [expr {max($most, $loads)}] [lower_slack $worst $slack]]
  }
  set handle [open $::env(REGFAN_BEFORE_TSV) w]
  puts $handle "# Register loads and worst setup slack at the register outputs, the before figures of the clone list"
  puts $handle "# Generated by scripts/register_fanout.tcl with CLONE_MODE=before from the placed run below"
  puts $handle "# run\t$::env(REGFAN_BEFORE_RUN)"
  puts $handle "# database\t[file normalize $::env(REGFAN_BEFORE_ODB)]"
  puts $handle "# timing\tslow corner, functional mode, parasitics estimated from placement, ideal clocks"
  puts $handle "# registers\t[dict size $registers]"
  puts $handle "register\tbits\tloads\tslack_ns"
  foreach register [lsort [dict keys $rows]] {
    lassign [dict get $rows $register] bits most worst
    puts $handle "$register\t$bits\t$most\t[shown $worst]"
  }
  close $handle
  puts "Wrote [dict size $rows] RTL registers of [dict size $registers] flip-flops to $::env(REGFAN_BEFORE_TSV)"
  exit 0
}

# Read the figures of the run without the clones
set before [dict create]
set before_header [dict create]
set handle [open $::env(REGFAN_BEFORE_TSV)]
set line_number 0
foreach line [split [string trimright [read $handle] \n] \n] {
  incr line_number
  if {[regexp {^# ([a-z]+)\t(.*)$} $line -> key value]} {
    dict set before_header $key $value
  } elseif {[string match "#*" $line] || $line eq "register\tbits\tloads\tslack_ns"} {
    continue
  } elseif {[regexp {^(\S+)\t([0-9]+)\t([0-9]+)\t(-?[0-9.]+|INF)$} $line -> register bits loads slack]} {
    dict set before $register [list $bits $loads $slack]
  } else {
    close $handle
    fail "$::env(REGFAN_BEFORE_TSV) line $line_number cannot be read: $line"
  }
}
close $handle
foreach key {run database registers} {
  if {![dict exists $before_header $key]} {
    fail "$::env(REGFAN_BEFORE_TSV) names no $key"
  }
}
if {![dict size $before]} {
  fail "$::env(REGFAN_BEFORE_TSV) lists no registers"
}
puts "Read [dict size $before] RTL registers of run [dict get $before_header run]"

# Load the final block
if {[catch {load_design $::env(REGFAN_ODB) $::env(REGFAN_SPEF)} message]} {
  fail "loading $::env(REGFAN_ODB): $message"
}
set block [ord::get_db_block]

# Datapath registers held to the limit, from the list that the flow's fanout cloning also reads
set datapath_patterns $::datapath_patterns

# Measure every register
puts "Measuring the registers"
set after [measure_registers]
set in_rule [dict create]
set clone_groups [dict create]
set used_patterns [dict create]
foreach inst [$block getInsts] {
  if {![regexp $register_masters [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set rule 0
  foreach pattern $datapath_patterns {
    if {[string match $pattern $name]} {
      set rule 1
      dict incr used_patterns $pattern
      break
    }
  }
  dict set in_rule $name $rule

  # Group copies: registers loaded from the same source through the same clock enable
  set data [$inst findITerm D]
  set clock [$inst findITerm CLK]
  if {$data ne "NULL" && $clock ne "NULL"} {
    dict lappend clone_groups [list [net_source [$data getNet]] [clock_source [$clock getNet]]] $name
  }
}
set fanout [dict map {name entry} $after {lindex $entry 0}]
puts "Measured [dict size $fanout] registers, [llength [lmap rule [dict values $in_rule] {expr {$rule ? 1 : [continue]}}]] in the datapath rule"
if {![dict size $fanout]} {
  fail "no registers found"
}
set unused [lmap pattern $datapath_patterns {expr {[dict exists $used_patterns $pattern] ? [continue] : $pattern}}]
if {[llength $unused]} {
  fail "datapath patterns [join $unused {, }] match no register"
}

# Report the worst registers
set report [open $::env(REGFAN_REPORT) w]
proc emit {line} {
  global report
  puts $line
  puts $report $line
}
emit [format "Register fanout through buffers and inverters, limit %d (specification %d)" $fanout_limit $specified_limit]
emit "database: $::env(REGFAN_ODB)"
emit ""
emit [format "%7s  %-8s %s" loads rule register]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $fanout]
foreach {name loads} [lrange $ranked 0 39] {
  emit [format "%7d  %-8s %s" $loads [expr {[dict get $in_rule $name] ? "datapath" : "other"}] $name]
}

# Group the registers over the limit by RTL register
foreach scope {datapath other} {
  set groups [dict create]
  foreach {name loads} $ranked {
    if {$loads <= $fanout_limit || [dict get $in_rule $name] != ($scope eq "datapath")} {
      continue
    }
    set register [register_name $name]
    if {![dict exists $groups $register]} {
      dict set groups $register [list 0 $loads]
    }
    lassign [dict get $groups $register] count worst
    dict set groups $register [list [incr count] $worst]
  }
  set bits [tcl::mathop::+ 0 {*}[lmap entry [dict values $groups] {lindex $entry 0}]]
  emit ""
  emit [format "%s registers over %d loads: %d bits in %d RTL registers%s" \
    [expr {$scope eq "datapath" ? "Datapath" : "Other"}] $fanout_limit $bits [dict size $groups] \
    [expr {$scope eq "other" ? " (outside the rule, listed for information)" : ""}]]
  if {[dict size $groups]} {
    emit [format "%6s %6s  %s" bits worst register]
    foreach {register entry} [lsort -stride 2 -index {1 1} -integer -decreasing $groups] {
      emit [format "%6d %6d  %s" {*}$entry $register]
    }
  }
  set over($scope) $bits
}

# Gather the clone sets into rows of RTL registers
# A clone set holds the copies of one bit, and a row gathers every bit and tap of the same RTL registers.
set rows [dict create]
set clone_sets 0
set clone_registers 0
dict for {key members} $clone_groups {
  if {[llength $members] < 2 || [lindex $key 0 0] in {unconnected undriven constant}} {
    continue
  }
  incr clone_sets
  incr clone_registers [llength $members]
  set loads [lmap name $members {dict get $fanout $name}]
  set combined [tcl::mathop::+ {*}$loads]
  set names [lsort -unique [lmap name $members {register_name $name}]]
  set register [join $names " + "]
  if {![dict exists $rows $register]} {
    dict set rows $register [dict create sets 0 copies 0 per_copy 0 combined 0 slack INF names $names]
  }
  set row [dict get $rows $register]
  dict incr row sets
  dict set row copies [expr {max([dict get $row copies], [llength $members])}]
  dict set row per_copy [expr {max([dict get $row per_copy], [tcl::mathfunc::max {*}$loads])}]
  dict set row combined [expr {max([dict get $row combined], $combined)}]
  foreach name $members {
    dict set row slack [lower_slack [dict get $row slack] [lindex [dict get $after $name] 1]]
  }
  dict set rows $register $row
}

# Map each row to the registers of the run without the clones, by RTL name
set unmapped {}
dict for {register row} $rows {
  set found [lmap name [dict get $row names] {expr {[dict exists $before $name] ? $name : [continue]}}]
  if {![llength $found]} {
    lappend unmapped $register
    continue
  }
  set most 0
  set slack INF
  foreach name $found {
    lassign [dict get $before $name] bits loads worst
    set most [expr {max($most, $loads)}]
    set slack [lower_slack $slack $worst]
  }
  dict set rows $register before_names $found
  dict set rows $register before_loads $most
  dict set rows $register before_slack $slack
}

# Write the clone list
emit ""
emit "Cloned registers, with the loads and the worst setup slack at the register outputs before and after cloning"
emit "before: run [dict get $before_header run], [dict get $before_header database]"
emit "        [dict get $before_header timing], [dict get $before_header registers] flip-flops"
emit "after:  $::env(REGFAN_ODB), parasitics $::env(REGFAN_SPEF)"
emit "        slow corner, functional mode, propagated clocks, [dict size $fanout] flip-flops"
emit ""
emit [format "%5s %6s %8s %8s %8s %10s %10s  %s" bits copies "loads" "per copy" combined \
  "before ns" "after ns" register]
set order [lsort -integer -decreasing -index 0 [lmap {register row} $rows {list [dict get $row combined] $register}]]
foreach item $order {
  set register [lindex $item 1]
  set row [dict get $rows $register]
  if {$register in $unmapped} {
    emit [format "%5d %6d %8s %8d %8d %10s %10s  %s (no register before)" [dict get $row sets] \
      [dict get $row copies] - [dict get $row per_copy] [dict get $row combined] - \
      [shown [dict get $row slack]] $register]
    continue
  }
  emit [format "%5d %6d %8d %8d %8d %10s %10s  %s" [dict get $row sets] [dict get $row copies] \
    [dict get $row before_loads] [dict get $row per_copy] [dict get $row combined] \
    [shown [dict get $row before_slack]] [shown [dict get $row slack]] $register]
  if {[dict get $row before_names] ne [dict get $row names]} {
    emit [format "%62s before: %s" "" [join [dict get $row before_names] " + "]]
  }
}
emit [format "%d clone sets in %d rows: %d registers, %d above one per set" \
  $clone_sets [dict size $rows] $clone_registers [expr {$clone_registers - $clone_sets}]]
emit "loads: most loads of one bit before cloning; per copy and combined: most loads of one copy and of one set after"
close $report
puts "Wrote $::env(REGFAN_REPORT)"

# Judge
set failures {}
if {!$clone_sets} {
  lappend failures "no cloned registers found"
}
if {[llength $unmapped]} {
  lappend failures "[llength $unmapped] cloned registers have no register in run [dict get $before_header run]: [join $unmapped {, }]"
}
if {$over(datapath)} {
  lappend failures [format "%d datapath register bits drive more than %d loads" $over(datapath) $fanout_limit]
}
foreach failure $failures {
  puts "FAIL register fanout: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "PASS register fanout: every datapath register drives %d loads or fewer" $fanout_limit]
exit 0
