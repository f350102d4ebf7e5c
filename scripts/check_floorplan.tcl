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

if {$failures} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
puts "Floorplan check: every item passed"
