# Register fanout and clone list

set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set register_masters {^sg13g2_s?df}
set repeater_masters {^sg13g2_(buf|inv|dlygate)}

# Load a database at the slow corner and time it
proc load_timing {odb sdc spef} {
  global liberty_files
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
  read_db $odb
  read_sdc $sdc
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
}

# Find the worst setup slack at the outputs of every register
proc register_slacks {} {
  global register_masters
  set slacks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $register_masters [[$inst getMaster] getName]]} {
      dict set slacks [string map {\\ {}} [$inst getName]] INF
    }
  }
  foreach pin [concat [get_pins -quiet */Q] [get_pins -quiet */Q_N]] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![regexp $register_masters [[$inst getMaster] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      set slack INF
    }
    if {$slack ne "INF" && ([dict get $slacks $name] eq "INF" || $slack < [dict get $slacks $name])} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Stop with a failure, ending the timing process if it still runs
proc fail {message} {
  global before_pipe
  if {[info exists before_pipe]} {
    catch {exec kill {*}[pid $before_pipe]}
    catch {close $before_pipe}
  }
  puts "FAIL register fanout: $message"
  exit 1
}

# Check the inputs
foreach name {REGFAN_ODB REGFAN_SDC REGFAN_BEFORE_ODB REGFAN_REPORT REGFAN_SRAM_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![info exists ::env(REGFAN_BEFORE_SDC)]} {
  set ::env(REGFAN_BEFORE_SDC) $::env(REGFAN_SDC)
}
set spef [expr {[info exists ::env(REGFAN_SPEF)] ? $::env(REGFAN_SPEF) : ""}]
foreach name {REGFAN_ODB REGFAN_SDC REGFAN_BEFORE_ODB REGFAN_BEFORE_SDC REGFAN_SRAM_LIB REGFAN_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
lappend liberty_files $::env(REGFAN_SRAM_LIB)

# Read the limit, which may only be lowered from the specification's 16
set specified_limit 16
set fanout_limit $specified_limit
if {[info exists ::env(REGFAN_LIMIT)]} {
  if {![string is integer -strict $::env(REGFAN_LIMIT)] || $::env(REGFAN_LIMIT) > $specified_limit} {
    fail "REGFAN_LIMIT $::env(REGFAN_LIMIT) is not an integer of at most $specified_limit"
  }
  set fanout_limit $::env(REGFAN_LIMIT)
  puts "Limit lowered to $fanout_limit by REGFAN_LIMIT"
}

# Time the database before repair in a process of its own, because one session holds one database
if {[info exists ::env(REGFAN_SLACK_ONLY)]} {
  load_timing $::env(REGFAN_BEFORE_ODB) $::env(REGFAN_BEFORE_SDC) ""
  dict for {name slack} [register_slacks] {
    puts "SLACK $name $slack"
  }
  exit 0
}
puts "Timing $::env(REGFAN_BEFORE_ODB) with $::env(REGFAN_BEFORE_SDC) in a second process"
set ::env(REGFAN_SLACK_ONLY) 1
set before_pipe [open [list | openroad -no_init -no_splash -threads 1 -exit [info script] 2>@1] r]
unset ::env(REGFAN_SLACK_ONLY)

# Load the checked database
puts "Checking $::env(REGFAN_ODB) with $::env(REGFAN_SDC)[expr {$spef ne "" ? " and $spef" : ", parasitics estimated from placement"}]"
if {[catch {load_timing $::env(REGFAN_ODB) $::env(REGFAN_SDC) $spef} message]} {
  fail "loading $::env(REGFAN_ODB): $message"
}
set block [ord::get_db_block]

# Datapath registers held to the limit
# These are the registers of the forward path and the update loop, which all live in u_datapath: input
# registers, basis, delay line, tap operands, products, regressors, error signs, steps, accumulators, coefficients,
# staging registers, sum tree, slicer, parameter sets, symbol tags and output registers. Synthesis names a register
# after the top-level net that it drives, so the output registers appear as out_* and the swap, staging, parameter
# and adaptation strobes that the controllers hand to the datapath under their port names. Resets and scan enable
# come from ports and reset synchronizers, so they are outside the rule.
set datapath_patterns {
  u_datapath.*
  out_*
  tag_*
  adapt_enable*
  stage_load_early*
  save_early*
  param_load_early*
  param_set_select*
  param_profile*
}

# Count the loads of a net, through buffers, inverters and delay cells
# Scan data inputs and scan_out ports are left out, because placement sets the chain order and its ends.
proc net_loads {net} {
  global repeater_masters
  set loads 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    incr loads [llength [lmap bterm [$net getBTerms] {
      expr {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out*} [$bterm getName]] ? 1 : [continue]}
    }]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}]
      if {[regexp $repeater_masters [[$inst getMaster] getName]]} {
        foreach output $outputs {
          lappend pending [$output getNet]
        }
      } elseif {[llength $outputs] || [[$inst getMaster] isBlock]} {
        incr loads
      }
    }
  }
  return $loads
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

# Measure every register
set fanout [dict create]
set in_rule [dict create]
set clone_groups [dict create]
set used_patterns [dict create]
foreach inst [$block getInsts] {
  if {![regexp $register_masters [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr loads [net_loads [$iterm getNet]]
    }
  }
  dict set fanout $name $loads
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

# Collect the slack of every register before repair
set before [dict create]
set child_log {}
while {[gets $before_pipe line] >= 0} {
  if {[regexp {^SLACK (\S+) (\S+)$} $line -> name slack]} {
    dict set before $name $slack
  } else {
    lappend child_log $line
  }
}
set status [catch {close $before_pipe}]
unset before_pipe
if {$status || ![dict size $before]} {
  puts [join [lrange $child_log end-20 end] "\n"]
  fail "timing of $::env(REGFAN_BEFORE_ODB) failed"
}
puts "Timed [dict size $before] registers before repair"
set after [register_slacks]

# Keep the lower of two slacks, where a missing figure wins and an unconstrained one gives way
proc lower_slack {first second} {
  if {"missing" in [list $first $second]} {
    return missing
  }
  if {$first eq "INF" || ($second ne "INF" && $second < $first)} {
    return $second
  }
  return $first
}

# List the cloned registers whose copies together drive more than the limit
# A clone set holds the copies of one bit, and a row gathers every bit and tap of the same RTL registers.
set rows [dict create]
set clone_sets 0
dict for {key members} $clone_groups {
  if {[llength $members] < 2 || [lindex $key 0 0] in {unconnected undriven}} {
    continue
  }
  set loads [lmap name $members {dict get $fanout $name}]
  set combined [tcl::mathop::+ {*}$loads]
  if {$combined <= $fanout_limit} {
    continue
  }
  incr clone_sets
  set register [join [lsort -unique [lmap name $members {register_name $name}]] " + "]
  if {![dict exists $rows $register]} {
    dict set rows $register [list 0 0 0 0 INF INF]
  }
  lassign [dict get $rows $register] sets copies per_copy row_combined row_before row_after
  foreach name $members {
    set row_before [lower_slack $row_before [expr {[dict exists $before $name] ? [dict get $before $name] : "missing"}]]
    set row_after [lower_slack $row_after [expr {[dict exists $after $name] ? [dict get $after $name] : "missing"}]]
  }
  dict set rows $register [list [incr sets] [expr {max($copies, [llength $members])}] \
    [expr {max($per_copy, [tcl::mathfunc::max {*}$loads])}] [expr {max($row_combined, $combined)}] $row_before $row_after]
}

emit ""
emit "Cloned registers whose copies together drive more than $fanout_limit loads, with the worst setup slack at the copies"
emit "before: $::env(REGFAN_BEFORE_ODB)"
emit "after:  $::env(REGFAN_ODB)"
emit ""
emit [format "%5s %6s %8s %8s %10s %10s  %s" bits copies "per copy" combined "before ns" "after ns" register]
set missing_slack 0
foreach {register entry} [lsort -stride 2 -index {1 3} -integer -decreasing $rows] {
  lassign $entry sets copies per_copy combined row_before row_after
  foreach slack [list $row_before $row_after] {
    if {$slack eq "missing"} {
      incr missing_slack
    }
  }
  set shown [lmap slack [list $row_before $row_after] {
    if {[string is double -strict $slack]} {
      format "%.3f" $slack
    } else {
      set slack
    }
  }]
  emit [format "%5d %6d %8d %8d %10s %10s  %s" $sets $copies $per_copy $combined {*}$shown $register]
}
emit [format "%d clone sets in %d rows" $clone_sets [dict size $rows]]
close $report
puts "Wrote $::env(REGFAN_REPORT)"

# Judge
if {!$clone_sets} {
  fail "no cloned registers found"
}
if {$missing_slack} {
  fail "$missing_slack slack figures missing, the databases hold different registers"
}
if {$over(datapath)} {
  fail [format "%d datapath register bits drive more than %d loads" $over(datapath) $fanout_limit]
}
puts [format "PASS register fanout: every datapath register drives %d loads or fewer" $fanout_limit]
exit 0
