# Scan chain stitching by placement

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_chains 7
set column_width 40.0

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Sort by columns, down one and up the next, so that neighbours in a chain sit close together
proc serpentine {flops column_width dbu} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(double($x) / $dbu / $column_width)}]
    set along [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $along [$flop getName] $flop]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 3}]
}

# Find the net of a port, or create it
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Find the net that a flop's Q drives, or create it
proc output_net {block flop} {
  set output [$flop findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Sort the scan flops into their clock domains, refusing any flop without scan
set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrb|sdfbb)} $master_name]} {
    utl::error FLW 935 "Flop [$inst getName] ($master_name) has no scan"
  }
  if {![regexp {^sg13g2_sdfrbp_[0-9]+$} $master_name]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$port', not clk or cfg_clk"
  }
  dict lappend domains $port $inst
}

# Name the synchronizer first stages, which must not end a chain
set first_stages {}
foreach inst [concat [dict get $domains clk] [dict get $domains cfg_clk]] {
  foreach pattern $::env(VEQ_SYNC_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}

# Chain 0 takes the config clock domain, chains 1 to 7 split the core clock domain by columns
set chains [dict create 0 [serpentine [dict get $domains cfg_clk] $column_width $dbu]]
set core_flops [serpentine [dict get $domains clk] $column_width $dbu]
set total [llength $core_flops]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set first [expr {($chain - 1) * $total / $core_chains}]
  set last [expr {$chain * $total / $core_chains - 1}]
  dict set chains $chain [lrange $core_flops $first $last]
}

# Tell whether a flop has a reset from logic, not a tie cell
proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# End every chain on a flop with a reset that is no synchronizer first stage. scan_out then drives a known value
# after reset in functional mode, where a flop without reset would leave it unknown.
dict for {chain flops} $chains {
  if {![llength $flops]} {
    utl::error FLW 932 "Scan chain $chain has no flops"
  }
  set end [expr {[llength $flops] - 1}]
  set swap $end
  while {$swap >= 0 && ([lindex $flops $swap] in $first_stages || ![has_reset [lindex $flops $swap]])} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 933 "Scan chain $chain has no flop with a reset outside the synchronizer first stages"
  }
  if {$swap != $end} {
    set moved [lindex $flops $end]
    lset flops $end [lindex $flops $swap]
    lset flops $swap $moved
    dict set chains $chain $flops
  }
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set data [$flop findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [output_net $block $flop]
  }

  # Move scan_out from its tie cell to the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [llength [$out_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
      odb::dbNet_destroy $out_net
    }
  }

  set clock [expr {$chain == 0 ? "cfg_clk" : "clk"}]
  puts $report "chain $chain clock $clock length [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  utl::info FLW 934 "Scan chain $chain on $clock: [llength $flops] flops"
}
close $report

# Buffer each scan port beside its pin, because buffer_ports ran before the chains gave these ports loads
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach direction {in out} {
  dict for {chain flops} $chains {
    set port [$block findBTerm "scan_${direction}\[$chain\]"]
    set outer_net [$port getNet]
    set inner_net [odb::dbNet_create $block "scan_${direction}_${chain}_buffered"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_${chain}_buffer"]
    if {$direction eq "in"} {
      foreach iterm [$outer_net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
      }
      [$buffer findITerm A] connect $outer_net
      [$buffer findITerm X] connect $inner_net
    } else {
      $port disconnect
      $port connect $inner_net
      [$buffer findITerm A] connect $outer_net
      [$buffer findITerm X] connect $inner_net
    }
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $buffer setLocation $x [expr {[$core yMax] - $row_height}]
    $buffer setPlacementStatus PLACED
  }
}

# Connect the supplies of the cells that placement added
global_connect
