# Metal revision 1 on the spare cells

package require json
source $::env(SCRIPTS_DIR)/load.tcl

# Read the base block
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(VEQ_MR1_BASE_DIR)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $results
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(VEQ_SDC)

proc veq_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc veq_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find a register by its RTL name, as the netlist spells it with escaped brackets and a suffix after a dollar, and
# not the tie cell that shares its name
proc veq_register {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {($inst_name eq $name || [string first "$name\$" $inst_name] == 0) && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc veq_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "No pin $pin on [$inst getName]"
  }
  return $iterm
}

proc veq_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc veq_reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# List the nets that carry the same signal through a tree of buffers: up to the tree's root, then down every branch
proc veq_buffer_tree {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set tree {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $tree
}

proc veq_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Tell whether a net can take one more load: the library's fanout limit is 8, and a port that feeds only buffers
# (and diodes) must keep doing so. A port held by case analysis, such as test_mode, feeds logic directly in the base.
proc veq_has_room {net} {
  if {[veq_load_count $net] >= 8} {
    return 0
  }
  if {![llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* $master] && $master ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

# Connect a pin to a base signal on the copy of it nearest to the pin that has room for one more load
proc veq_connect_signal {iterm net} {
  if {[veq_has_room $net]} {
    veq_reconnect $iterm $net
    return $net
  }
  set point [veq_center [$iterm getInst]]
  set best ""
  foreach candidate [veq_buffer_tree $net] {
    if {![veq_has_room $candidate]} {
      continue
    }
    set driver ""
    foreach other [$candidate getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set distance [veq_distance [veq_center $driver] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "No copy of [$net getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts "Connected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$best getName], a copy of [$net getName]"
  veq_reconnect $iterm $best
  return $best
}

# Take the free spare of a type nearest to a point
proc veq_take_spare {free_name type point} {
  upvar $free_name free
  if {![dict exists $free $type] || ![llength [dict get $free $type]]} {
    error "No free spare $type left"
  }
  set nearest ""
  foreach inst [dict get $free $type] {
    set distance [veq_distance [veq_center $inst] $point]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $nearest]
  return $nearest
}

# Record every cell and the pins of every signal net, to find what the change touches
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [veq_net_pins $net]
  }
}

# Take the fillers out for routing and put the same ones back after it, so that the router sees the cells that it
# saw when the block was routed before filling
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "Took out [llength $fillers] fillers for routing"

# Open the global router before any change, so that it sees every net that the change touches
# Started after the edits, it keeps the old guides of those nets, and detailed routing then stops on pins that no
# guide reaches (DRT-1231, DRT-0222).
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Find the free spares by name and type
# A gate is free while its output is open, a flop while its D is on a spare tie, a diode while its pin is open.
set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_count
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match sg13g2_sdfrbp_* $master]} {
      if {[[$iterm getMTerm] getName] eq "D" && ![string match spare_* [$net getName]]} {
        set is_free 0
      }
    } elseif {[$iterm isOutputSignal] || $master eq "sg13g2_antennanp"} {
      set is_free 0
    }
  }
  # Take a spare flop that timing repair resized as the flop of the mix
  if {$is_free} {
    dict lappend free [expr {[string match sg13g2_sdfrbp_* $master] ? "sg13g2_sdfrbp_1" : $master}] $inst
  }
}
puts "Spare cells: $spare_count"
dict for {master insts} $free {
  puts [format "  free %-18s %d" $master [llength $insts]]
}

# Read the change logic, mapped onto the spare types
set input [open $::env(VEQ_MR1_DELTA) r]
set netlist [json::json2dict [read $input]]
close $input
set module [dict get $netlist modules mr1_delta]

set bit_port [dict create]
set port_direction [dict create]
dict for {port data} [dict get $module ports] {
  set bits [dict get $data bits]
  set index 0
  foreach bit $bits {
    set name [expr {[llength $bits] == 1 ? $port : "$port\[$index\]"}]
    dict set bit_port $bit $name
    dict set port_direction $name [dict get $data direction]
    incr index
  }
}

# Resolve the connections to the base
set tap_net [dict create]
set tap_position [dict create]
set drive_pins [dict create]
set register_ports [dict create]
set input [open $::env(VEQ_MR1_TAPS) r]
foreach line [split [read $input] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] port kind name pin
  switch $kind {
    pin {
      set inst [veq_register $name]
      set net [[veq_iterm $inst $pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$pin has no net"
      }
      dict set tap_net $port $net
      dict set tap_position $port [veq_center $inst]
    }
    port {
      # Take the port's net, which the connection moves to a buffered copy
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "No port $name"
      }
      set net [$bterm getNet]
      set inst [[lindex [$net getITerms] 0] getInst]
      dict set tap_net $port $net
      dict set tap_position $port [veq_center $inst]
    }
    drive {
      set inst [veq_register $name]
      dict set drive_pins $port [veq_iterm $inst $pin]
      dict set tap_position $port [veq_center $inst]
    }
    register {
      dict set register_ports $pin $port
    }
    register_reset {
      set inst [veq_register $name]
      set reset_net [[veq_iterm $inst $pin] getNet]
      set reset_position [veq_center $inst]
    }
    default {
      error "Unknown connection kind $kind"
    }
  }
}
close $input
dict for {name direction} $port_direction {
  if {![dict exists $tap_net $name] && ![dict exists $drive_pins $name] && $name ni [dict values $register_ports]} {
    error "Port $name of the change logic has no connection"
  }
}

# List the cells, with the register as one more
set gates [dict create]
dict for {name cell} [dict get $module cells] {
  dict set gates $name [list [dict get $cell type] [dict get $cell connections]]
}
set register_d [dict get $module ports [dict get $register_ports D] bits]
set register_q [dict get $module ports [dict get $register_ports Q] bits]
dict set gates output_clipped [list sg13g2_sdfrbp_1 [dict create D $register_d Q $register_q]]
puts "Change logic: [dict size $gates] cells"

# Find each cell's neighbours: base pins and other cells on its nets
set neighbours [dict create]
dict for {name gate} $gates {
  set list {}
  dict for {pin bits} [lindex $gate 1] {
    foreach bit $bits {
      if {![string is integer -strict $bit]} {
        error "Cell $name pin $pin is tied to $bit"
      }
      if {[dict exists $bit_port $bit] && [dict exists $tap_position [dict get $bit_port $bit]]} {
        lappend list [list fixed [dict get $tap_position [dict get $bit_port $bit]]]
      }
      dict for {other other_gate} $gates {
        if {$other eq $name} {
          continue
        }
        dict for {other_pin other_bits} [lindex $other_gate 1] {
          if {$bit in $other_bits} {
            lappend list [list cell $other]
          }
        }
      }
    }
  }
  if {$name eq "output_clipped"} {
    lappend list [list fixed $reset_position]
  }
  dict set neighbours $name $list
}

# Place each cell where its neighbours pull it, then give it the nearest free spare of its type
# The cell with the most fixed neighbours goes first, and is fixed at its spare for the rest, so that a cell
# between two clusters settles between them.
set all_points [dict values $tap_position]
set start [list [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 0}]] / [llength $all_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 1}]] / [llength $all_points]}]]
set positions [dict create]
dict for {name gate} $gates {
  dict set positions $name $start
}
set assigned [dict create]
while {[dict size $assigned] < [dict size $gates]} {
  for {set round 0} {$round < 30} {incr round} {
    dict for {name list} $neighbours {
      if {[dict exists $assigned $name] || ![llength $list]} {
        continue
      }
      set xs 0.0
      set ys 0.0
      foreach item $list {
        lassign $item kind value
        set point [expr {$kind eq "fixed" ? $value : [dict get $positions $value]}]
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
      }
      dict set positions $name [list [expr {$xs / [llength $list]}] [expr {$ys / [llength $list]}]]
    }
  }
  set best ""
  set best_fixed -1
  dict for {name list} $neighbours {
    if {[dict exists $assigned $name]} {
      continue
    }
    set fixed 0
    foreach item $list {
      lassign $item kind value
      if {$kind eq "fixed" || [dict exists $assigned $value]} {
        incr fixed
      }
    }
    if {$fixed > $best_fixed} {
      set best $name
      set best_fixed $fixed
    }
  }
  set nearest [veq_take_spare free [lindex [dict get $gates $best] 0] [dict get $positions $best]]
  dict set assigned $best $nearest
  dict set positions $best [veq_center $nearest]
}

# Make a net for each bit that the base lacks
set bit_net [dict create]
dict for {bit port} $bit_port {
  if {[dict exists $tap_net $port]} {
    dict set bit_net $bit [dict get $tap_net $port]
  }
}
set register_inst [dict get $assigned output_clipped]
set new_nets {}
set register_q_net [[veq_iterm $register_inst Q] getNet]
if {$register_q_net eq "NULL"} {
  set register_q_net [odb::dbNet_create $block mr1_[dict get $register_ports Q]]
  lappend new_nets $register_q_net
}
dict set bit_net [lindex $register_q 0] $register_q_net
dict for {name gate} $gates {
  dict for {pin bits} [lindex $gate 1] {
    set bit [lindex $bits 0]
    if {![dict exists $bit_net $bit]} {
      set net_name [expr {[dict exists $bit_port $bit] ? "mr1_[dict get $bit_port $bit]" : "mr1_net_$bit"}]
      dict set bit_net $bit [odb::dbNet_create $block $net_name]
      lappend new_nets [dict get $bit_net $bit]
    }
  }
}

# Connect the spares
set used {}
dict for {name gate} $gates {
  set inst [dict get $assigned $name]
  lappend used [$inst getName]
  dict for {pin bits} [lindex $gate 1] {
    set net [dict get $bit_net [lindex $bits 0]]
    set iterm [veq_iterm $inst $pin]
    if {[$iterm isInputSignal] && $net ni $new_nets} {
      veq_connect_signal $iterm $net
    } else {
      veq_reconnect $iterm $net
    }
  }
  puts [format "%-28s %-16s %s" [$inst getName] [lindex $gate 0] $name]
}
veq_connect_signal [veq_iterm $register_inst RESET_B] $reset_net

# Move the changed registers' D pins to the new next state
dict for {port iterm} $drive_pins {
  veq_reconnect $iterm [dict get $bit_net [lindex [dict get $module ports $port bits] 0]]
}

# Drive each long new net from a spare buffer
# A spare gate of the smallest size drives a net across the block with a transition over the Liberty limit, so a
# net longer than the limit below gets the nearest free buffer beside its driver.
set long_net_um $::env(VEQ_MR1_LONG_NET_UM)
set dbu [$block getDbUnitsPerMicron]
foreach net $new_nets {
  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [veq_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$length <= $long_net_um} {
    continue
  }
  set nearest [veq_take_spare free sg13g2_buf_4 [veq_center $driver]]
  set buffered [odb::dbNet_create $block "[$net getName]_buffered"]
  lappend new_nets $buffered
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      veq_reconnect $iterm $buffered
    }
  }
  veq_reconnect [veq_iterm $nearest A] $net
  veq_reconnect [veq_iterm $nearest X] $buffered
  lappend used [$nearest getName]
  puts [format "%-28s %-16s drives %s, %.0f um" [$nearest getName] sg13g2_buf_4 [$net getName] $length]
}

# Remove the tie nets that lost every load, leaving their tie cell open like a spare output
# The router stops on a net whose only pin is its driver (DRT-0222).
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
    puts "Removed tie net [$net getName], which has no load left"
    odb::dbNet_destroy $net
  }
}

# Destroy the wires of every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [veq_net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts "Metal revision 1 reroutes [llength $rerouted] nets: [join [lsort $rerouted] {, }]"

# Route, and destroy the wires of any net whose pin the router finds no access to, then route again
# An ECO's detailed routing on a routed block can stop on a pin of an untouched net (DRT-1231).
proc veq_detailed_route {block arguments rerouted_name} {
  upvar $rerouted_name rerouted
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "Detailed routing failed: $message"
    }
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin - inst_name pin_name
      set inst [$block findInst $inst_name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
      if {$net eq "NULL"} {
        error "DRT-1231 names $pin, which has no net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
      puts "Destroyed the wires of [$net getName] for $pin, attempt $attempt"
    }
  }
  error "Detailed routing still failed after $attempt attempts"
}

# Route the changed nets
# No jumper insertion here: repair_antennas -jumper_only on the incremental routes left 12,086 violations after the
# first detailed-routing pass, against 701 without it, on a trial block of this release.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_mr1.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_mr1_drc.rpt -droute_end_iter 64 -verbose 1]
veq_detailed_route $block $route_arguments rerouted

# Connect a spare diode beside each gate input of a net that still breaks an antenna rule, and route it again
# A metal change can place no cell, so the groups carry unconnected diodes for this.
for {set round 1} {$round <= 3} {incr round} {
  check_antennas
  set violating {}
  foreach net_name [lsort -unique $rerouted] {
    if {[ant::check_net_violation $net_name]} {
      lappend violating $net_name
    }
  }
  puts "Antenna round $round: [llength $violating] changed nets break a rule: [join $violating {, }]"
  if {![llength $violating]} {
    break
  }
  global_route -start_incremental
  foreach net_name $violating {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      set nearest [veq_take_spare free sg13g2_antennanp [veq_center [$iterm getInst]]]
      set nearest_distance [veq_distance [veq_center $nearest] [veq_center [$iterm getInst]]]
      veq_reconnect [veq_iterm $nearest A] $net
      lappend used [$nearest getName]
      puts [format "%-28s %-16s on %s beside %s, %.1f um" [$nearest getName] sg13g2_antennanp $net_name \
        [[$iterm getInst] getName] [expr {double($nearest_distance) / $dbu}]]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  veq_detailed_route $block $route_arguments rerouted
}
check_antennas -report_file $::env(REPORTS_DIR)/6_mr1_antennas.log

# Put the fillers back where they were, under their own names
foreach filler $fillers {
  lassign $filler name master x y orient status
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "Cannot put filler $name back"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "Cell $name differs from the base after routing"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "The block holds [llength [$block getInsts]] cells after routing, the base [dict size $cells_before]"
}
puts "Put back [llength $fillers] fillers, every cell as in the base"
if {![design_is_routed]} {
  error "Metal revision 1 left unrouted nets"
}

# Write the block and the lists of used spares and rerouted nets
set output [open $::env(RESULTS_DIR)/mr1_spares_used.txt w]
puts $output [join [lsort $used] "\n"]
close $output
set output [open $::env(RESULTS_DIR)/mr1_nets_rerouted.txt w]
puts $output [join [lsort -unique $rerouted] "\n"]
close $output
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Metal revision 1: [llength $used] spares used, [llength [lsort -unique $rerouted]] nets rerouted"
