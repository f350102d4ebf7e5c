# SRAM clock pins and timing repair after the tree

# Trace a tree net up through its buffers, and accept it only if it reaches the root without a clock gate
proc veq_ungated_from_root {net root_name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver [veq_net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc veq_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc veq_drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match *dfrbp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Split every tree buffer that drives more than the library's fanout limit of 8 into two, each with half of the
# loads. The tree builder's first level under a clock gate drove 16 buffers in run r03.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [veq_net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }
  set driver_inst [$driver getInst]
  set moved [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
  set clone [odb::dbInst_create $block [$driver_inst getMaster] "[$driver_inst getName]_split"]
  set clone_net [odb::dbNet_create $block "[$net getName]_split"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $clone_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $clone setLocation [expr {int($sum_x / [llength $moved])}] [expr {int($sum_y / [llength $moved])}]
  $clone setPlacementStatus PLACED
  puts "Split [$net getName]: [llength $sinks] loads, [llength $moved] moved to [$clone getName]"
}

# Merge sibling leaves of the gated trees
# The tree builder clusters sinks only on nets of more than 200 sinks, and ends the H-tree below a clock gate only
# where a region holds at most 8 sinks, the library's fanout limit. A gated net of 132 sinks therefore gets five
# levels and 32 leaves of about four sinks each, and in run r29 the clock tree drew 14.72 mW against its row of 13.6
# mW in the power budget. Where a buffer of a gated tree drives exactly two leaf buffers whose sinks, flip-flops and
# dummy loads, number 8 or fewer together, one leaf takes the other's sinks from the centroid of them all, and the
# buffer above it, which then drives a single input, becomes the smallest buffer. Every merged branch is later by
# about the same delay: one leaf with twice the load, and a smaller buffer above it.
proc veq_below_clock_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [veq_net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc veq_leaf_sinks {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match *dfrbp* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    lappend sinks $iterm
  }
  return $sinks
}

set merged_leaves 0
set smallest_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver [veq_net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  lassign $loads kept removed
  set kept_sinks [veq_leaf_sinks $kept]
  set removed_sinks [veq_leaf_sinks $removed]
  if {![llength $kept_sinks] || ![llength $removed_sinks]
      || [llength $kept_sinks] + [llength $removed_sinks] > 8 || ![veq_below_clock_gate $net]} {
    continue
  }
  set kept_net [[$kept findITerm X] getNet]
  set removed_net [[$removed findITerm X] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm [concat $kept_sinks $removed_sinks] {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  foreach iterm $removed_sinks {
    $iterm disconnect
    $iterm connect $kept_net
  }
  set count [expr {[llength $kept_sinks] + [llength $removed_sinks]}]
  $kept setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  $kept setPlacementStatus PLACED
  odb::dbInst_destroy $removed
  odb::dbNet_destroy $removed_net
  [$driver getInst] swapMaster $smallest_buffer
  incr merged_leaves
}
puts "Merged $merged_leaves pairs of gated leaves"

# Give each SRAM a leaf buffer of its own beside its clock pin, driven from the parent of the nearest ungated leaf of
# the register tree, so that the SRAM is clocked with the registers around it on a short wire
foreach entry $::veq_sram_clock_pins {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best_leaf ""
  set best_distance 1e12
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver [veq_net_driver $net]
    if {$driver eq "" || ![veq_drives_registers $net]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [llength [$parent getITerms]] > 7} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $best_distance && [veq_ungated_from_root $net $root_name]} {
      set best_distance $distance
      set best_leaf $driver
    }
  }
  if {$best_leaf eq ""} {
    error "No register-tree leaf with a parent that has room for $inst_name/A_CLK"
  }
  set leaf_inst [$best_leaf getInst]
  set parent [[$leaf_inst findITerm A] getNet]
  set buffer_name "clkbuf_sram_[string map {. _} $inst_name]"
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] $buffer_name]
  set sram_net [odb::dbNet_create $block "clknet_sram_[string map {. _} $inst_name]"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $sram_net
  $clock_pin connect $sram_net
  set sram_box [$inst getBBox]
  if {$pin_y < ([$sram_box yMin] + [$sram_box yMax]) / 2} {
    set buffer_y [expr {int($pin_y) - 20000}]
  } else {
    set buffer_y [expr {int($pin_y) + 20000}]
  }
  $buffer setLocation [expr {int($pin_x)}] $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "Attached %s/A_CLK through %s to %s, the parent of %s (%.1f um away)" $inst_name $buffer_name \
    [$parent getName] [$leaf_inst getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement

# Clock the update loop's launch registers ahead of the accumulators
# The tree builder pads the clock of each tap's term gate with delay buffers to match the deeper kernel branch, and
# the error signs then launched up to 0.39 ns after the accumulators captured them (runs r10 and r11). The stage into
# the term registers has slack to spare, so each term gate takes its clock from above the padding, and a delay buffer
# left without a load is removed.
foreach inst [$block getInsts] {
  if {![string match *.u_gate_term.u_cell [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set padding {}
  while {1} {
    set driver [veq_net_driver $net]
    if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    lappend padding [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $padding]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts "Clocked [$inst getName] from [$net getName], above [llength $padding] delay buffers"
  foreach buffer $padding {
    set output [[$buffer findITerm X] getNet]
    if {[llength [$output getITerms]] > 1} {
      break
    }
    puts "Removed [$buffer getName], left without a load"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Take the ungated register tree from above most of its padding
# The tree builder pads the root of the register tree with delay buffers to match the gated branches. At global
# routing the register tree, which spans the die, came out slower than the estimate, and its S1 registers launched
# 0.28 ns after the gated S2 registers that capture from them (run r27), and still 0.10 ns after with two of four
# buffers skipped (run r28). With all four skipped (run r29), S2 kept +0.49 ns at sign-off, but the S1 port
# registers were clocked 0.529 ns before the mean arrival, against sign-off's port skew limit of 0.5 ns, while with
# two kept (run r28) port skew passed. On run r30's routed block, with all six of its buffers skipped, the port
# registers read from 0.684 ns before the mean to 0.414 ns after it at the slow corner (scripts/clock_report.tcl).
# VEQ_REGS_TREE_PADDING of them stay, the ones nearest the register tree, each about 0.13 ns at the slow corner;
# the rest are removed.
set kept_padding $::env(VEQ_REGS_TREE_PADDING)
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} {
    continue
  }
  set padding {}
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [veq_net_driver $net]
    if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    lappend padding [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[$net getName] ne "clk" || [llength $padding] <= $kept_padding} {
    continue
  }
  if {$kept_padding > 0} {
    set input [[lindex $padding [expr {$kept_padding - 1}]] findITerm A]
  } else {
    set input [$inst findITerm A]
  }
  $input disconnect
  $input connect $net
  puts "Clocked [$inst getName] from [$net getName] through $kept_padding of [llength $padding] delay buffers"
  foreach buffer [lrange $padding $kept_padding end] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(VEQ_SDC)
estimate_parasitics -placement
report_clock_skew

# Clock the basis generator's S2 and S3 gates later (useful skew)
# S2 captures from the S1 port registers on the ungated register tree, which port skew holds within 0.5 ns of the
# mean arrival, and its logic from them is deep: on run r32's routed block, with three of the root's delay buffers
# kept, port skew read 0.454 ns while S2 read -0.186 ns at the slow corner. S3 and S4, which S3 launches into, had
# room. The S2 and S3 gates are therefore clocked a chain of buffers later (flow/useful_skew.tcl, with the counts of
# VEQ_LATE_CLOCK_GATES in flow/cts.mk and their reason), ahead of the repair of setup and hold.
source flow/useful_skew.tcl
veq_delay_clock_gates $::env(VEQ_LATE_CLOCK_GATES)
estimate_parasitics -placement
report_clock_skew

# Size the register leaves
# Every register and SRAM clock pin sits below exactly one leaf buffer, gated or not, so giving each leaf the
# smallest size that drives its load within 0.2 ns at the slow corner moves every branch by about the same delay.
# The load limits are read off the slow Liberty's transition tables at 0.15 ns input slew, and each load is the
# net's wire plus its clock pins. The wires are read first, because a new cell drops its net's estimate.
set leaf_load_limits {sg13g2_buf_2 59e-15 sg13g2_buf_4 116e-15 sg13g2_buf_8 236e-15 sg13g2_buf_16 470e-15}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([string match *dfrbp* [$master getName]] || [$master isBlock])} {
      set sta_net [sta::find_net [$net getName]]
      set load [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] + [$sta_net pin_capacitance [sta::cmd_scene] max]}]
      lappend leaves [list [$inst getName] $load]
      break
    }
  }
}
foreach leaf $leaves {
  lassign $leaf name load
  foreach {size limit} $leaf_load_limits {
    if {$load <= $limit} {
      break
    }
  }
  replace_cell [get_cells $name] $size
  dict incr leaf_sizes $size
}
puts "Sized [llength $leaves] register leaves: $leaf_sizes"
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold, then legalize the new cells
# Setup is repaired to a wider margin here than at global routing, because global-route parasitics read about
# 0.55 ns worse than these placement estimates after the tree (run r26: -0.39 ns here, -0.93 ns there), and repair
# at global routing is slow.
set global_route_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(VEQ_CTS_SETUP_MARGIN)
repair_timing_helper

# Take out the rebuffer chains, then repair again without buffering moves
source flow/buffer_chains.tcl
veq_remove_buffer_chains
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizeup,swap,clone,split"
repair_timing_helper
unset ::env(SETUP_MOVE_SEQUENCE)
set ::env(SETUP_SLACK_MARGIN) $global_route_setup_margin
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells
global_connect
