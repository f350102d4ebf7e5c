# Pin placement

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set vertical_pitch 0.48
set horizontal_pitch 0.42

# Read an edge's pin order, one port bit a line after the title
proc read_pin_order {path} {
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $handle
  return $names
}

# Expand buses into bits, lowest bit first
proc port_bits {block patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 920 "No port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Place pins at even spacing along an edge, snapped to the layer's tracks
proc place_row {names layer edge start end pitch} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2}]
  set previous -1e9
  foreach name $names {
    set snapped [expr {round($position / $pitch) * $pitch}]
    if {$snapped - $previous < $pitch - 1e-6} {
      utl::error FLW 921 "Pins on the $edge edge are closer than one track at $name"
    }
    switch $edge {
      west {
        set location [list [expr {double([$die xMin]) / $dbu}] $snapped]
        set size {0.8 0.2}
      }
      east {
        set location [list [expr {double([$die xMax]) / $dbu}] $snapped]
        set size {0.8 0.2}
      }
      north {
        set location [list $snapped [expr {double([$die yMax]) / $dbu}]]
        set size {0.2 0.8}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set previous $snapped
    set position [expr {$position + $step}]
  }
}

# Find the SRAM halos
set north_srams {}
set south_top 0
set north_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu - $::env(VEQ_MACRO_HALO)}]
  set right [expr {double([$box xMax]) / $dbu + $::env(VEQ_MACRO_HALO)}]
  set bottom [expr {double([$box yMin]) / $dbu - $::env(VEQ_MACRO_HALO)}]
  set top [expr {double([$box yMax]) / $dbu + $::env(VEQ_MACRO_HALO)}]
  if {$bottom > $die_height / 2} {
    lappend north_srams [list $left $right]
    set north_bottom [expr {min($north_bottom, $bottom)}]
  } else {
    set south_top [expr {max($south_top, $top)}]
  }
}
set north_srams [lsort -real -index 0 $north_srams]
if {[llength $north_srams] != 2} {
  utl::error FLW 922 "Expected two north SRAMs, found [llength $north_srams]"
}
lassign $north_srams north_west north_east

# Centre the west and east pins on the edge, inside the band between the SRAM halos
set edge_pitch 8.4
foreach edge {west east} {
  set names [read_pin_order pins/$edge.order]
  set span [expr {[llength $names] * $edge_pitch}]
  set start [expr {$die_height / 2 - $span / 2}]
  if {$start < $south_top || $start + $span > $north_bottom} {
    utl::error FLW 923 "The $edge pins do not fit between the SRAM halos"
  }
  place_row $names Metal3 $edge $start [expr {$start + $span}] $horizontal_pitch
}

# Put the control pins over the centre gap, from west to east
set gap_ports [port_bits $block {
  scan_in scan_en test_mode
  reg_rdata reg_ack reg_req reg_write reg_addr cfg_clk cfg_rst_n reg_wdata
  bist_en bist_men bist_wen bist_ren bist_addr
  scan_out
}]
place_row $gap_ports Metal2 north [lindex $north_west 1] [lindex $north_east 0] $vertical_pitch

# Spread the BIST data pins over the north SRAMs, bits 0 to 31 over the west one and 32 to 63 over the east one
foreach sram [list $north_west $north_east] low {0 32} {
  set names {}
  for {set bit $low} {$bit < $low + 32} {incr bit} {
    lappend names "bist_din\[$bit\]" "bist_bm\[$bit\]" "bist_dout\[$bit\]"
  }
  place_row $names Metal2 north [lindex $sram 0] [lindex $sram 1] $vertical_pitch
}

# Refuse any pin left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 924 "Pins without a place: [join $unplaced {, }]"
}
