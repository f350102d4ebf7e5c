# Fixed outline and starting utilization

# Remove the buffers that ABC left, so that the area counts logic only
remove_buffers

# Sum the cell and macro areas
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Count the tie cells that the floorplan step gives each tied pin of its own
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1}]
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set tie_area [expr {$tie_area + ($loads - 1) * $area}]
}
set cell_area [expr {$cell_area + $tie_area}]

# Take the outline frozen at RTL freeze and snap the core inside it
set die_width $::env(VEQ_DIE_WIDTH)
set die_height $::env(VEQ_DIE_HEIGHT)
set margin $::env(VEQ_CORE_MARGIN)
set site_width 0.48
set row_height 3.78
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $core_x}]
set core_height [expr {floor(($die_height - 2 * $core_y) / $row_height) * $row_height}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
utl::info FLW 904 [format "Cells %.0f um2 with %.0f um2 of split ties, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%% against %.1f%%" \
  $cell_area $tie_area $macro_area $die_width $die_height $core_width $core_height [expr {100 * $start_utilization}] \
  [expr {100 * $::env(VEQ_UTILIZATION)}]]
