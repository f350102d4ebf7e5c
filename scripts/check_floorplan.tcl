# Floorplan and scan check

set utilization_target 54.0
set utilization_tolerance 1.0
set aspect_target 2.0
set aspect_tolerance 0.01
set centre_gap_minimum 150.0
set channel_range {30.0 50.0}
set top_signal_layer Metal5
set failures 0

# Print one item and count it if it fails
proc report {item passed detail} {
  global failures
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# Read a setting from the flow's make fragments
proc flow_setting {name} {
  foreach path [glob flow/*.mk] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value]} {
      return [string trim $value]
    }
  }
  error "flow setting $name not found"
}

# Load the placed database and the floorplan it started from
if {![info exists ::env(CHECK_ODB)]} {
  error "set CHECK_ODB to the placed database"
}
set placed_path $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan_path $::env(CHECK_FLOORPLAN_ODB)
} else {
  set floorplan_path [file join [file dirname $placed_path] 2_1_floorplan.odb]
}
puts "Checking $placed_path against the floorplan $floorplan_path"
read_db $placed_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Starting utilization on the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
report "starting utilization" [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% (target %.0f%% within %.1f points, flow setting %s)" $utilization $utilization_target \
    $utilization_tolerance [flow_setting VEQ_UTILIZATION]]
report "utilization setting" [expr {abs(100.0 * [flow_setting VEQ_UTILIZATION] - $utilization_target) < 1e-6}] \
  "VEQ_UTILIZATION [flow_setting VEQ_UTILIZATION]"

# Outline
set aspect [expr {$die_width / $die_height}]
report "outline" [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target && $die_width > $die_height}] \
  [format "die %.2f x %.2f um, %.3f:1, long side east-west" $die_width $die_height $aspect]

# Find the edge of each pin
proc pin_edge {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}
set misplaced {}
set edge_pins [dict create west {} east {}]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[regexp {^in_} $name] || $name in {clk rst_n}} {
    set expected west
  } elseif {[regexp {^out_} $name]} {
    set expected east
  } else {
    set expected north
  }
  set edge [pin_edge $bterm $die]
  if {$edge ne $expected} {
    lappend misplaced "$name on $edge"
  }
  if {$edge in {west east}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict lappend edge_pins $edge [list [expr {[$box yMin] + [$box yMax]}] $name]
  }
}
report "pin edges" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$pin_count pins on their edges"}]

# Pin order, south to north
foreach edge {west east} {
  set handle [open pins/$edge.order]
  set expected {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend expected $line
    }
  }
  close $handle
  set actual [lmap item [lsort -integer -index 0 [dict get $edge_pins $edge]] {lindex $item 1}]
  report "$edge pin order" [expr {$actual eq $expected}] \
    [expr {$actual eq $expected ? "[llength $actual] pins as in pins/$edge.order" : "found [lrange $actual 0 5] ..."}]
}

# Cells only keep out of the halos once detailed placement has put them on their sites
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set legalized 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    set legalized 0
    break
  }
}
puts "Cells [expr {$legalized ? "are" : "are not yet"}] on their sites"

# Macros, their orientation, halos and the centre gap
set north_srams {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set side [expr {$centre_y > [$die yMax] / 2.0 ? "north" : "south"}]

  # Find which way the signal pins face
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  set facing [expr {$pin_y / $pins > $centre_y ? "north" : "south"}]
  set wanted [expr {$side eq "south" ? "north" : "south"}]
  report "orientation $name" [expr {$facing eq $wanted}] \
    "$side side, [$inst getOrient], pins facing $facing (wanted $wanted)"

  # Check the halo
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    report "halo $name" 0 "none"
    continue
  }
  set halo_sides [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {expr {double($value) / $dbu}}]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$keep_out xMax] && [$row_box xMax] > [$keep_out xMin] &&
        [$row_box yMin] < [$keep_out yMax] && [$row_box yMax] > [$keep_out yMin]} {
      incr rows_inside
    }
  }
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$keep_out xMax] && [$other_box xMax] > [$keep_out xMin] &&
        [$other_box yMin] < [$keep_out yMax] && [$other_box yMax] > [$keep_out yMin]} {
      incr intruders
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box xMin] <= [$keep_out xMin] && [$blockage_box yMin] <= [$keep_out yMin] &&
        [$blockage_box xMax] >= [$keep_out xMax] && [$blockage_box yMax] >= [$keep_out yMax]} {
      set blocked 1
    }
  }
  if {!$legalized} {
    set intruders 0
  }
  report "halo $name" [expr {[tcl::mathfunc::min {*}$halo_sides] > 0 && !$rows_inside && $blocked && !$intruders}] \
    "[join $halo_sides { }] um, placement blockage [expr {$blocked ? "over it" : "missing"}], $rows_inside rows inside,\
    [expr {$legalized ? "$intruders cells inside" : "cells not counted before legalization"}]"

  # Check the channel above the north pair
  if {$side eq "north"} {
    lappend north_srams [list [$box xMin] [$box xMax] [$halo xMin] [$halo xMax] $name]
    set core [$block getCoreArea]
    set channel [expr {double([$core yMax] - [$box yMax]) / $dbu}]
    report "north channel $name" [expr {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]}] \
      [format "%.2f um to the core edge" $channel]
  }

  # Check the grid and legality
  set legal [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] &&
                   [$box yMax] <= [$die yMax] && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  report "placement $name" [expr {$legal && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] \
    [format "at %.3f %.3f, %s" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getPlacementStatus]]
}
report "macro count" [expr {$macro_count == 4}] "$macro_count SRAMs"

# Centre gap between the north SRAM halos
if {[llength $north_srams] == 2} {
  lassign [lsort -integer -index 0 $north_srams] west east
  set gap [expr {double(([lindex $east 0] - [lindex $east 2]) - ([lindex $west 1] + [lindex $west 3])) / $dbu}]
  report "centre gap" [expr {$gap >= $centre_gap_minimum}] [format "%.2f um between halos (at least %.0f)" $gap $centre_gap_minimum]
} else {
  report "centre gap" 0 "[llength $north_srams] SRAMs on the north side"
}

# Signal routing layers
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set layer_names [lmap level {1 2 3 4 5} {[$tech findRoutingLayer $level] getName}]
report "routing layers" [expr {[$max_layer getName] eq $top_signal_layer && [$min_layer getName] in $layer_names}] \
  "signals on [$min_layer getName] to [$max_layer getName], flow setting [flow_setting MIN_ROUTING_LAYER] to [flow_setting MAX_ROUTING_LAYER]"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report "signal pin layers" [expr {![llength $high_pins]}] \
  [expr {[llength $high_pins] ? [join [lrange $high_pins 0 9] ", "] : "every signal pin on $top_signal_layer or below"}]

# No TopMetal2 in the block
set top_metal_2 [$tech findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal_2} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [$shape getTechLayer] eq $top_metal_2} {
        incr shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal_2} {
        incr shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_metal_2} {
    incr shapes
  }
}
report "no TopMetal2" [expr {$shapes == 0}] "$shapes shapes on TopMetal2"

# Scan chains
# Find the port that drives a net, through the given input pins of the cells on the way
proc source_port {net pins} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin $pins {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the scan data pins and scan outputs that a net reaches through buffers and delay cells
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Every flop is a scan flop on scan enable
set scan_flops {}
set plain_flops {}
set free_enables {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdfrbp_[0-9]+$} $master_name]} {
    lappend scan_flops $inst
    if {[source_port [[$inst findITerm SCE] getNet] {A}] ne "scan_en"} {
      lappend free_enables [$inst getName]
    }
  } elseif {[regexp {^sg13g2_(s?dfrb|sdfbb|dl[lh])} $master_name]} {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
report "scan flops" [expr {![llength $plain_flops] && [llength $scan_flops]}] \
  "[llength $scan_flops] sg13g2_sdfrbp, [llength $plain_flops] others [lrange $plain_flops 0 4]"
report "scan enable" [expr {![llength $free_enables]}] \
  "[expr {[llength $scan_flops] - [llength $free_enables]}] of [llength $scan_flops] SCE pins on scan_en [lrange $free_enables 0 4]"

# Trace each chain from scan_in to scan_out
set first_stage_patterns [flow_setting VEQ_SYNC_FIRST_STAGES]
set chained 0
set chained_flops [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain == 0 ? "cfg_clk" : "clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set flops {}
  set problem ""
  while {$problem eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set problem "ends on $target"
      }
      break
    }
    if {[llength $flops] > [llength $scan_flops]} {
      set problem "loops"
      break
    }
    lappend flops $target
    dict set chained_flops [$target getName] $chain
    set net [[$target findITerm Q] getNet]
  }
  set foreign [llength [lmap flop $flops {
    if {[source_port [[$flop findITerm CLK] getNet] {CLK A}] eq $clock} continue
    set flop
  }]]
  set last_stage ""
  if {[llength $flops]} {
    set last [[lindex $flops end] getName]
    foreach pattern $first_stage_patterns {
      if {[string match $pattern $last]} {
        set last_stage $last
      }
    }
  }
  incr chained [llength $flops]
  report "scan chain $chain" [expr {$problem eq "" && [llength $flops] && !$foreign && $last_stage eq ""}] \
    [expr {$problem ne "" ? $problem : "[llength $flops] flops on $clock, $foreign on another clock[expr {$last_stage ne "" ? ", ends on synchronizer first stage $last_stage" : ""}]"}]
}
report "scan coverage" [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on the chains"

# Spare cells
# Read the grid pitch and the group contents from the flow script that places them
set handle [open flow/spares.tcl]
set spares_text [read $handle]
close $handle
if {![regexp -line {^set spare_pitch\s+([0-9.]+)\s*$} $spares_text -> spare_pitch] ||
    ![regexp {\nset spare_mix \{([^\}]*)\}} $spares_text -> spare_mix] ||
    ![regexp -line {^set spare_fanout_limit\s+([0-9]+)\s*$} $spares_text -> fanout_limit] ||
    ![regexp -line {^set spare_tie_low \{(\S+) \S+\}$} $spares_text -> tielo_master] ||
    ![regexp -line {^set spare_tie_high \{(\S+) \S+\}$} $spares_text -> tiehi_master]} {
  error "spare_pitch, spare_mix, spare_fanout_limit or the tie cells not found in flow/spares.tcl"
}
set distance_allowance 40.0

# Sort the spare cells into their groups
set groups [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend spare_flops $inst
    }
  }
}

# Collect the keep-outs: each SRAM with its halo, the channel above each north SRAM, and every placement blockage
set halo [expr {round([flow_setting VEQ_MACRO_HALO] * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keep_outs [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} {
    lappend keep_outs [list "channel over [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}] \
      [expr {[$box xMax] + $halo}] [$core yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list "blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Derive the group count: one group at the centre of each grid cell whose centre is on a row and outside the keep-outs
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set expected_groups 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($j + 0.5) * [$core dy] / $grid_rows}]
    set usable 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$x >= [$row_box xMin] && $x < [$row_box xMax] && $y >= [$row_box yMin] && $y < [$row_box yMax]} {
        set usable 1
      }
    }
    foreach keep_out $keep_outs {
      lassign $keep_out name x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set usable 0
      }
    }
    incr expected_groups $usable
  }
}
report "spare groups" [expr {[dict size $groups] == $expected_groups}] \
  [format "%d groups, %d expected from a grid of %d x %d at a pitch of at most %.0f um" [dict size $groups] \
    $expected_groups $columns $grid_rows $spare_pitch]

# Check each group's contents against the mix, with one tie cell for every started run of loads
set low_pins 0
set high_pins 0
set flop_master ""
set wanted [dict create]
foreach {master_name count} $spare_mix {
  dict set wanted $master_name $count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name not in the database's libraries"
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    set flop_master $master_name
    incr low_pins $count
    incr high_pins $count
  } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr low_pins $count
      }
    }
  }
}
dict set wanted $tielo_master [expr {($low_pins + $fanout_limit - 1) / $fanout_limit}]
dict set wanted $tiehi_master [expr {($high_pins + $fanout_limit - 1) / $fanout_limit}]
set wrong_groups {}
dict for {group insts} $groups {
  set found [dict create]
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]

    # Count a flop that timing repair resized as the flop of the mix
    if {$flop_master ne "" && [regsub {_[0-9]+$} $master_name {}] eq [regsub {_[0-9]+$} $flop_master {}]} {
      set master_name $flop_master
    }
    dict incr found $master_name
  }
  if {[lsort -stride 2 -index 0 $found] ne [lsort -stride 2 -index 0 $wanted]} {
    lappend wrong_groups "$group ([llength $insts] cells)"
  }
}
set group_cells [tcl::mathop::+ 0 {*}[dict values $wanted]]
report "spare group contents" [expr {![llength $wrong_groups]}] [expr {[llength $wrong_groups] ?
  [join [lrange $wrong_groups 0 4] ", "] : "every group holds the mix of flow/spares.tcl and its ties, $group_cells cells"}]

# Keep the spares out of the halos, the north channel and the blockages
set intruders {}
dict for {group insts} $groups {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend intruders "[$inst getName] in $name"
      }
    }
  }
}
report "spare keep-outs" [expr {![llength $intruders]}] [expr {[llength $intruders] ?
  [join [lrange $intruders 0 4] ", "] : "no spare cell in a halo, the north channel or a blockage"}]

# Measure from every logic cell to the centre of the nearest group, along the routing directions
# Inside the grid a cell is at most half a pitch from a group each way, so at most one pitch in all. The rows along
# the SRAM halos face a row of skipped points, and the south rows of the middle band lie about 95 um below the first
# row of groups, so they reach about 150 um. The allowance covers them. Cells that global placement left inside a
# keep-out are not counted, because legalization moves them out.
set centres {}
dict for {group insts} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
set farthest 0.0
set farthest_name ""
set unplaced_cells 0
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_g* [$inst getName]] || [regexp {^sg13g2_(fill|decap)} [$master getName]] ||
        [$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP} ||
        [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inside 0
    foreach keep_out $keep_outs {
      lassign $keep_out name x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set inside 1
        break
      }
    }
    if {$inside} {
      incr unplaced_cells
      continue
    }
    set nearest Inf
    foreach {centre_x centre_y} $centres {
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
}
set farthest [expr {$farthest / $dbu}]
report "spare distance" [expr {[llength $centres] && $farthest <= $spare_pitch + $distance_allowance}] \
  [format "%.1f um from %s to the nearest group (limit %.0f um plus %.0f), %d cells in keep-outs left out" $farthest \
    $farthest_name $spare_pitch $distance_allowance $unplaced_cells]

# Trace each spare flop's clock up through tree buffers to the clk port, and hold its leaf to the fanout limit
set unclocked {}
set crowded {}
set leaves [dict create]
foreach flop $spare_flops {
  set net [[$flop findITerm CLK] getNet]
  set leaf $net
  set root ""
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $root eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$root ne "" || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$root ne "clk"} {
    lappend unclocked "[$flop getName] ([expr {$driver eq "" ? "no driver" : "from [$driver getName]"}])"
  } elseif {$leaf ne $net} {
    dict set leaves [$leaf getName] 1
    set loads [expr {[llength [$leaf getITerms]] - 1}]
    if {$loads > $fanout_limit} {
      lappend crowded "[$leaf getName] ($loads loads)"
    }
  }
}
report "spare clocks" [expr {[llength $spare_flops] && ![llength $unclocked] && ![llength $crowded]}] \
  [expr {[llength $unclocked] || [llength $crowded] ? [join [lrange [concat $unclocked $crowded] 0 4] ", "] :
    [expr {[dict size $leaves] ? "[llength $spare_flops] spare flops on the ungated clk tree,\
    [dict size $leaves] leaves within $fanout_limit loads" : "[llength $spare_flops] spare flops on the clk port net"}]}]

# Hold the spare flops to scan enable and the chains
set unchained {}
foreach flop $spare_flops {
  set data [[$flop findITerm SCD] getNet]
  if {[source_port [[$flop findITerm SCE] getNet] {A}] ne "scan_en"} {
    lappend unchained "[$flop getName] SCE not on scan_en"
  } elseif {$data eq "NULL" || ![dict exists $chained_flops [$flop getName]]} {
    lappend unchained "[$flop getName] off the chains"
  }
}
report "spare scan" [expr {[llength $spare_flops] && ![llength $unchained]}] [expr {[llength $unchained] ?
  [join [lrange $unchained 0 4] ", "] : "[llength $spare_flops] spare flops on scan_en and on the chains"}]

# Check that every spare input is tied, the diodes are free and the tie nets stay within the fanout limit
set loose {}
dict for {group insts} $groups {
  foreach inst $insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        if {$net ne "NULL"} {
          lappend loose "[$inst getName]/$pin connected"
        }
        continue
      }
      if {$pin in {CLK SCE SCD}} {
        continue
      }
      set tie [expr {$pin eq "RESET_B" ? $tiehi_master : $tielo_master}]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $tie || ![string match "spare_${group}_*" [$driver getName]]} {
        lappend loose "[$inst getName]/$pin"
      } elseif {[llength [$net getITerms]] - 1 > $fanout_limit} {
        set overload "[$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
        if {$overload ni $loose} {
          lappend loose $overload
        }
      }
    }
    set touch [expr {[$master findMTerm CLK] eq "NULL"}]
    if {[$inst isDoNotTouch] != $touch} {
      lappend loose "[$inst getName] dont_touch [$inst isDoNotTouch]"
    }
  }
}
report "spare ties" [expr {[dict size $groups] && ![llength $loose]}] [expr {[llength $loose] ? [join [lrange $loose 0 4] ", "] :
  "every spare input tied by its own group within $fanout_limit loads, diodes free, dont_touch on all but the flops"}]

if {$failures} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
puts "Floorplan check: every item passed"
