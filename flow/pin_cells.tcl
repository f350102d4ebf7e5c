# SRAM pin registers and BIST output buffers

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::env(VEQ_MACRO_HALO) * $dbu)}]

# Find the flop that alone drives or alone loads a net besides one pin
proc lone_flop {net pin} {
  set others {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $pin} {
      lappend others $iterm
    }
  }
  if {[llength $others] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  set iterm [lindex $others 0]
  set inst [$iterm getInst]
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    return ""
  }
  set name [[$iterm getMTerm] getName]
  if {($name eq "Q" && [$pin isInputSignal]) || ($name eq "D" && [$pin isOutputSignal])} {
    return $inst
  }
  return ""
}

# Pull each SRAM's data registers into rows beside its pin edge
# The global placer leaves them up to 350 um from their pins, so the SRAM outputs drove 93 fF against their 64 fF
# limit in run r05. Rows take every n-th register in pin order, so that no row drifts away from its pins.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set box [$inst getBBox]
  set pins_south [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  set flops {}
  set total_width 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set flop [lone_flop $net $iterm]
    if {$flop eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend flops [list $pin_x $flop]
    incr total_width [[$flop getMaster] getWidth]
  }
  if {![llength $flops]} {
    continue
  }

  set span [expr {([$box xMax] - [$box xMin]) + 2 * $halo}]
  set rows [expr {int(ceil(1.3 * $total_width / $span))}]
  set cursors [lrepeat $rows [expr {[$box xMin] - $halo}]]
  set index 0
  foreach item [lsort -integer -index 0 $flops] {
    lassign $item pin_x flop
    set row [expr {$index % $rows}]
    set width [[$flop getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [lindex $cursors $row])}]
    set x [expr {min($x, [$core xMax] - $width)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    lset cursors $row [expr {$x + $width}]
    if {$pins_south} {
      set y [expr {[$box yMin] - $halo - ($row + 1) * $row_height}]
      set y [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $row_height)) * $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo + $row * $row_height}]
      set y [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row_height)) * $row_height}]
    }
    $flop setLocation $x $y
    incr index
  }
  incr moved $index
  utl::info FLW 940 "Placed $index data registers of [$inst getName] in $rows rows beside its pins"
}
if {!$moved} {
  utl::error FLW 941 "Found no SRAM data registers to place"
}

# Find the centre gap between the north SRAMs
set gap_left [$core xMin]
set gap_right [$core xMax]
set north_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    continue
  }
  incr north_count
  if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
    set gap_left [expr {max($gap_left, [$box xMax] + $halo)}]
  } else {
    set gap_right [expr {min($gap_right, [$box xMin] - $halo)}]
  }
}
if {$north_count != 2} {
  utl::error FLW 942 "Expected two north SRAMs, found $north_count"
}

# Put the bist_dout port buffers at the mouths of the north channel and size them for it
# buffer_ports leaves each one under its SRAM, below the pin, and its route then runs round the SRAM. From the gap
# the route runs straight along the channel, which holds no cells, so the buffer must drive up to 800 um.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set top_row [expr {[$core yMax] - $row_height}]
set count 0
foreach bterm [$block getBTerms] {
  if {![string match {bist_dout*} [$bterm getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
    utl::error FLW 943 "Port [$bterm getName] has no port buffer"
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x, $gap_left), $gap_right - [$buffer_master getWidth])}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $driver swapMaster $buffer_master
  $driver setLocation $x $top_row
  incr count
}
utl::info FLW 944 "Moved $count bist_dout port buffers to the centre gap"
