# Spare cell groups

# Set the contents of every group by master and count. Tie cells are added to suit.
set spare_mix {
  sg13g2_sdfrbp_1 1
  sg13g2_nand2_1 3
  sg13g2_nor2_1 2
  sg13g2_inv_1 3
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_nand4_1 2
  sg13g2_nor4_1 2
  sg13g2_buf_4 1
  sg13g2_antennanp 2
}
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_pitch 120.0
set spare_cluster_width 24.0

# The tie cells carry no limit of their own, so the library's default_max_fanout of 8 binds their outputs. Their
# capacitance limit (default_max_capacitance, 300 fF) is far above eight gate inputs and a cluster's wire.
set spare_fanout_limit 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign $spare_tie_low tielo_master_name tielo_pin
lassign $spare_tie_high tiehi_master_name tiehi_pin

# Sum the standard-cell area before the spares
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Expand the mix into named cells and count the pins that each tie polarity must hold
set spare_cells {}
set low_pins 0
set high_pins 0
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "Spare master $master_name not found"
  }
  regexp {^sg13g2_(.*?)(_[0-9]+)?$} $master_name -> cell_name
  for {set n 1} {$n <= $count} {incr n} {
    lappend spare_cells [list $master "${cell_name}_$n"]
  }
  if {[$master findMTerm CLK] ne "NULL"} {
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
set tielo_count [expr {($low_pins + $spare_fanout_limit - 1) / $spare_fanout_limit}]
set tiehi_count [expr {($high_pins + $spare_fanout_limit - 1) / $spare_fanout_limit}]
for {set n 1} {$n <= $tielo_count} {incr n} {
  lappend spare_cells [list [$db findMaster $tielo_master_name] "tielo_$n"]
}
for {set n 1} {$n <= $tiehi_count} {incr n} {
  lappend spare_cells [list [$db findMaster $tiehi_master_name] "tiehi_$n"]
}
utl::info FLW 961 "Spare group: [llength $spare_cells] cells, $low_pins pins tied low by $tielo_count $tielo_master_name,\
  $high_pins tied high by $tiehi_count $tiehi_master_name"

# Pack the group into shelves of one row each, no wider than the cluster width or the widest cell
set shelf_limit [expr {round($spare_cluster_width * $dbu)}]
foreach item $spare_cells {
  set shelf_limit [expr {max($shelf_limit, [[lindex $item 0] getWidth])}]
}
set shelves {}
set shelf {}
set shelf_width 0
foreach item $spare_cells {
  set width [[lindex $item 0] getWidth]
  if {$shelf_width + $width > $shelf_limit} {
    lappend shelves [list $shelf_width $shelf]
    set shelf {}
    set shelf_width 0
  }
  lappend shelf $item
  incr shelf_width $width
}
lappend shelves [list $shelf_width $shelf]

# Collect the keep-outs: each SRAM with its halo, the channel above each north SRAM, and every placement blockage
set halo [expr {round($::env(VEQ_MACRO_HALO) * $dbu)}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {([$box yMin] + [$box yMax]) / 2 > $core_middle_y} {
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}] \
      [expr {[$box xMax] + $halo}] [$core yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Index the row segments by their height above the core edge
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [expr {([$box yMin] - [$core yMin]) / $row_height}] $row
}

# Collect the scan enable nets below the port buffer, with their loads and drivers
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
    dict set enable_nets [$net getName] [list $net $loads $x $y]
  }
}
if {![dict size $enable_nets]} {
  utl::error FLW 962 "No buffered scan_en net found"
}
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 963 "Port clk has no net"
}

# Lay a regular grid of cells of at most the pitch over the core, with a group at the centre of each
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
utl::info FLW 964 [format "Spare grid of %d x %d points at %.2f x %.2f um" $columns $grid_rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Place a group at each point whose cluster lands on rows outside the keep-outs
set group 0
set skipped_keep_out 0
set skipped_rows 0
set spare_area 0.0
set enable_distance_max 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set point_x [expr {[$core xMin] + round(($i + 0.5) * $pitch_x)}]
    set point_y [expr {[$core yMin] + round(($j + 0.5) * $pitch_y)}]
    set first_shelf_row [expr {int(($point_y - [$core yMin]) / $row_height) - [llength $shelves] / 2}]

    # Skip the point if its cluster would touch a keep-out
    set box_x1 [expr {$point_x - $shelf_limit / 2}]
    set box_x2 [expr {$box_x1 + $shelf_limit}]
    set box_y1 [expr {[$core yMin] + $first_shelf_row * $row_height}]
    set box_y2 [expr {$box_y1 + [llength $shelves] * $row_height}]
    set blocked 0
    foreach keep_out $keep_outs {
      lassign $keep_out x1 y1 x2 y2
      if {$box_x1 < $x2 && $box_x2 > $x1 && $box_y1 < $y2 && $box_y2 > $y1} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      incr skipped_keep_out
      continue
    }

    # Find a row segment under each shelf, centred on the point and snapped to the sites
    set spots {}
    foreach item $shelves {
      set width [lindex $item 0]
      set row_index [expr {$first_shelf_row + [llength $spots]}]
      if {![dict exists $rows_at $row_index]} {
        break
      }
      set left [expr {$point_x - $width / 2}]
      foreach row [dict get $rows_at $row_index] {
        set row_box [$row getBBox]
        set x [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site_width) * $site_width}]
        if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
          lappend spots [list $row $x [$row_box yMin]]
          break
        }
      }
    }
    if {[llength $spots] < [llength $shelves]} {
      incr skipped_rows
      continue
    }

    # Create the group's cells shelf by shelf
    set prefix [format "spare_g%03d" $group]
    set created {}
    foreach item $shelves spot $spots {
      lassign $spot row x y
      foreach cell [lindex $item 1] {
        lassign $cell master cell_name
        set inst [odb::dbInst_create $block $master "${prefix}_$cell_name"]
        if {$inst eq "NULL"} {
          utl::error FLW 965 "Cannot create ${prefix}_$cell_name"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        lappend created $inst
      }
    }

    # Tie every gate input and the flop's D low and its reset high, a tie cell to each run of loads
    set low_nets {}
    set high_nets {}
    foreach inst $created {
      set master_name [[$inst getMaster] getName]
      if {$master_name eq $tielo_master_name} {
        set net [odb::dbNet_create $block "${prefix}_low_[expr {[llength $low_nets] + 1}]"]
        [$inst findITerm $tielo_pin] connect $net
        lappend low_nets $net
      } elseif {$master_name eq $tiehi_master_name} {
        set net [odb::dbNet_create $block "${prefix}_high_[expr {[llength $high_nets] + 1}]"]
        [$inst findITerm $tiehi_pin] connect $net
        lappend high_nets $net
      }
    }
    set low_index 0
    set high_index 0
    foreach inst $created {
      set master [$inst getMaster]
      if {[$master getName] in [list $tielo_master_name $tiehi_master_name] || [$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        set low [list [$inst findITerm D]]
        set high [list [$inst findITerm RESET_B]]
      } else {
        set low {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend low $iterm
          }
        }
        set high {}
      }
      foreach iterm $low {
        $iterm connect [lindex $low_nets [expr {$low_index / $spare_fanout_limit}]]
        incr low_index
      }
      foreach iterm $high {
        $iterm connect [lindex $high_nets [expr {$high_index / $spare_fanout_limit}]]
        incr high_index
      }

      # Clock the flop from clk and take its scan enable from the nearest scan_en net with room for a load
      if {[$master findMTerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock_net
        lassign [$inst getLocation] flop_x flop_y
        set best ""
        set best_distance 0
        dict for {name entry} $enable_nets {
          lassign $entry net loads x y
          set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
          if {$loads < $spare_fanout_limit && ($best eq "" || $distance < $best_distance)} {
            set best $name
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          utl::error FLW 966 "No scan_en net has room for ${prefix} flop"
        }
        lassign [dict get $enable_nets $best] net loads x y
        [$inst findITerm SCE] connect $net
        dict set enable_nets $best [list $net [expr {$loads + 1}] $x $y]
        set enable_distance_max [expr {max($enable_distance_max, $best_distance)}]
      }
    }
    incr group
  }
}

# Connect the supplies, then keep every cell but the flops from the resizer. global_connect skips dont_touch cells,
# and the tree builder stops at a dont_touch flop.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}

set cell_count [expr {$group * [llength $spare_cells]}]
utl::info FLW 967 [format "Created %d spare groups, %d skipped in keep-outs and %d off the rows: %d cells, %.0f um2,\
  %.1f%% of the standard-cell area" $group $skipped_keep_out $skipped_rows $cell_count \
  [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $logic_area}]]
utl::info FLW 968 [format "Spare flops take scan_en from buffers up to %.1f um away" [expr {double($enable_distance_max) / $dbu}]]
