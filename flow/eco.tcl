# Post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Read a nominal SPEF at the slow and fast corners. Sign-off scales the nominal extraction's capacitance by 1.12 at
# the slow corner and 0.88 at the fast one, so the same scaling is applied here.
proc veq_read_parasitics {nominal} {
  set input [open $nominal r]
  set text [read $input]
  close $input
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(OBJECTS_DIR)/[file rootname [file tail $nominal]]_$corner.spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled_text]} {
      error "No *C_UNIT 1 PF line in $nominal"
    }
    set output [open $scaled w]
    puts -nonewline $output $scaled_text
    close $output
    read_spef -corner $corner $scaled
  }
}

proc veq_report_timing {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_tns -min -digits 3
  foreach corner {slow fast} {
    puts "Worst slack per path group at the $corner corner, setup and hold"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Nets whose extracted RC network leaves a load unreached from the driver, from the timer's annotation report
proc veq_open_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set open_nets [dict create]
  set section ""
  foreach line [split $annotation \n] {
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set section partial
    } elseif {[string match "Found *" $line]} {
      set section ""
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver_name]} {
      set net [get_nets -quiet -of_objects [get_pins $driver_name]]
      if {![llength $net]} {
        error "No net at the partially annotated driver $driver_name"
      }
      dict set open_nets [[sta::sta_to_db_net $net] getName] $driver_name
    }
  }
  return $open_nets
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

# Read the routed and filled block: the base variant's in the first round, the previous round's after it
set round $::env(VEQ_ECO_ROUND)
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(VEQ_ECO_FROM_DIR)
load_design $::env(VEQ_ECO_FROM_STEM).odb $::env(VEQ_ECO_FROM_STEM).sdc
set ::env(RESULTS_DIR) $results
set block [ord::get_db_block]
puts "ECO round $round from $::env(VEQ_ECO_FROM_DIR)/$::env(VEQ_ECO_FROM_STEM).odb"

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(VEQ_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Remove the fillers
remove_fillers

# Report timing and electrical limits before the change, with the routed block's own extraction. Extracting in
# this session would reorder every wire, and detailed routing then misreads the untouched wires (DRT-1010, and
# over 300,000 shorts and minimum-area errors in the first iteration). The placement estimate is made first and
# then overwritten by the extraction, so that the repairs estimate the nets that they change instead of timing
# them with no wire at all (EST-0027). Both follow the removal of the fillers, because an edit between the
# estimate and the first repair stops the resizer (EST-0104).
estimate_parasitics -placement
veq_read_parasitics $::env(VEQ_ECO_SPEF)
veq_report_timing "Before ECO round $round"

# Route again the nets that the extraction reads open
# On run r30's placement the routed block's extraction reached none of the eight loads of spare_g056_low_3 from its
# tie cell (runs r30 to r32), and sign-off's parasitics check fails on such a net. Their wires are destroyed with
# those of the touched nets below, and routed again.
set open_nets [veq_open_nets]
puts "ECO finds [dict size $open_nets] nets open in the extraction: [dict keys $open_nets]"

# Keep the slew violators as the block's own extraction reads them, before any edit. In run r29's first round the
# report taken after repair_design listed none of the ten SRAM input pins that the extraction had read over their
# limit, so no buffer was upsized and the same ten were over after the round.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report_before [sta::redirect_string_end]

# Keep the hold violators as the same extraction reads them, with the scan enable free as the round's status reads
# them, and the cell that drives each, before any edit
set hold_before {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(VEQ_ECO_HOLD_TARGET) -group_path_count 1000 \
    -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  lappend hold_before [list [get_full_name $pin] [get_property $path_end slack] \
    [expr {[llength $driver] == 1 ? [get_full_name $driver] : ""}]]
}
puts "ECO finds [llength $hold_before] hold endpoints under [format %.3f $::env(VEQ_ECO_HOLD_TARGET)] ns before any edit"

# Record every cell and the pins of every signal net, to find what the repair changes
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

# Judge setup as sign-off times the functional mode, with the scan enable held low. The flow leaves the enable free
# so that the shift paths get hold repair, but the enable's own paths and the chain paths are then timed at the
# functional clock, while sign-off times them only in scan shift, at a 40 ns period. On the routed block of run r14
# the worst path read -0.279 ns with the enable free and +0.149 ns with it held low.
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3

# Remove series chains of single-load buffers on setup paths inside this round's margin
# Setup repair can string dozens of buffers in series on one path, and the chain then becomes the critical path
# itself. Only runs of at least four are taken, so that a buffer that carries a net across the die stays. Paths up
# to the round's margin count, not only failing ones: on the routed block of run r28, after three rounds, the
# worst paths (+0.09 to +0.18 ns) still ran through five sg13g2_buf_1 in series (0.56 ns) that no round removed.
set chain_buffers [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(VEQ_ECO_SETUP_MARGIN) -group_path_count 100000 \
    -endpoint_path_count 1] {
  set run {}
  foreach point [concat [get_property $path_end points] {{}}] {
    set single_load_buffer 0
    if {$point ne ""} {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set net [get_nets -of_objects $pin]
      set single_load_buffer [expr {[[get_lib_cells -of_objects $cell] is_buffer]
        && [llength [get_pins -of_objects $net -filter "direction == input"]] == 1
        && ![llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$single_load_buffer} {
      lappend run $cell
      continue
    }
    if {[llength $run] >= 4} {
      foreach buffer $run {
        dict set chain_buffers [get_full_name $buffer] $buffer
      }
    }
    set run {}
  }
}
puts "ECO removes [dict size $chain_buffers] buffers in chains on failing paths"
if {[dict size $chain_buffers]} {
  remove_buffers {*}[dict values $chain_buffers]
}

# Open the global router for incremental changes
# The chains are removed ahead of this, because the incremental router finds no segment at the pins of a net that
# remove_buffers joins (GRT-0703).
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Keep the weakest buffer out of the repairs
# A new net has no extracted wire, and sg13g2_buf_1 on a long one reads far slower once routed.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Repair only real slew, capacitance and fanout violations, because every repaired net is routed again
repair_design -slew_margin 0 -cap_margin 0 -verbose

set upsized [dict create]

# Upsize the clock buffers whose sinks read a clock-pin slew over 0.22 ns at the slow corner
# This follows repair_design, because an edit between the estimate and repair_design stops the resizer (EST-0104).
# Sign-off holds the clock-pin slew at the typical corner to 150 ps, and the ECO loads only the slow and fast corners.
# On run r28's routed block, with sign-off's parasitics, the clock pins over 125 ps at the typical corner read 1.59 to
# 1.64 times that at the slow corner (0.250 ns for 0.157 ns at the worst, five pins over 150 ps behind one
# sg13g2_buf_4 leaf whose seven sinks spread over 340 um), so 0.22 ns at the slow corner stands for about 135 ps at
# the typical one. The buffer takes the next size of its family, twice its drive, so that the branch's insertion
# delay moves as little as it can; a clock gate, or a buffer with no larger size, is reported and left alone.
set clock_upsized 0
set clock_slow_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= 0.22} {
    continue
  }
  incr clock_slow_pins
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "Clock pin [get_full_name $pin] at $slew ns has no single driving pin"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $upsized $name]} {
    continue
  }
  if {[[get_lib_cells -of_objects $cell] is_buffer] && [regexp {^(.*_)([0-9]+)$} $master - family size]
      && [llength [get_lib_cells -quiet */${family}[expr {2 * $size}]]]} {
    set bigger ${family}[expr {2 * $size}]
    replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
    dict set upsized $name $bigger
    incr clock_upsized
    puts "Upsized clock buffer $name from $master to $bigger for [get_full_name $pin] at $slew ns"
  } else {
    dict set upsized $name $master
    puts "Left clock driver $name ($master) of [get_full_name $pin] at $slew ns"
  }
}
puts "ECO found $clock_slow_pins clock pins over 0.22 ns at the slow corner and upsized $clock_upsized clock buffers"

# Give the gates of VEQ_LATE_CLOCK_GATES their skew buffers if the block was built without them
# The flow places them after the tree (flow/post_cts.tcl), and then this finds each gate done. Run r32 was routed
# before they were planned, and its ECO placed them here.
source flow/useful_skew.tcl
puts "ECO put [veq_delay_clock_gates $::env(VEQ_LATE_CLOCK_GATES)] skew buffers ahead of clock gates"

# Upsize the buffers that leave a load over its slew limit, before or after repair_design
# repair_design judges the slew at the driver, so a long wire from a small buffer to an SRAM input stays over the
# macro's limit at the far end (run r06, 0.685 ns at A_BIST_ADDR against 0.595 ns).
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_loads [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} "$slew_report_before\n$slew_report"]
puts "ECO finds [expr {[llength $slew_loads] / 2}] slew violations before and after repair_design"

# Take the SRAM inputs within 10% of their slew limit as well
# Rerouting moves the long nets into the SRAMs by a few ps: on run r30's block the fourth round mended the one SRAM
# input over its limit and left two others just over it (0.60 ns against 0.5952 ns at A_DIN[17] and A_DIN[49]).
# The limit is the tightest max_transition of the SRAM's slow view.
set sram_view [open $::env(ADDITIONAL_SLOW_LIBS) r]
set sram_limits [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} [read $sram_view]]
close $sram_view
if {![llength $sram_limits]} {
  error "No max_transition in $::env(ADDITIONAL_SLOW_LIBS)"
}
set sram_slew_limit [tcl::mathfunc::min {*}[lmap {match value} $sram_limits {set value}]]
set near_limit 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && $slew > 0.9 * $sram_slew_limit} {
      lappend slew_loads "" $name
      incr near_limit
    }
  }
}
puts "ECO finds $near_limit SRAM inputs over 90% of their [format %.4f $sram_slew_limit] ns slew limit"
foreach {match load_name} $slew_loads {
  set net [get_nets -of_objects [get_pins $load_name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $upsized $name] || ![[get_lib_cells -of_objects $cell] is_buffer]} {
      continue
    }
    if {[regexp {^(.*_)([0-9]+)$} $master - family size] && $size < 8
        && [llength [get_lib_cells -quiet */${family}8]]} {
      replace_cell $cell [lindex [get_lib_cells */${family}8] 0]
      dict set upsized $name ${family}8
      puts "Upsized $name from $master to ${family}8 for $load_name"
    } elseif {[regexp {^sg13g2_dlygate} $master]} {
      # A hold delay cell has no stronger size (run r30's third round: sg13g2_dlygate4sd3_1 driving an SRAM BIST
      # address pin), so a strong buffer beside it takes over the load, and the delay cell keeps its delay
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -load_pins [get_pins $load_name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_slew_buffer -net_name eco_slew_net
      dict set upsized $name buffered
      puts "Buffered the output of $name ($master) for $load_name"
    }
  }
}

# Buffer the nets whose driver is still over its capacitance limit
# repair_design times a net by its own estimate, and left a hold delay cell driving two buffers 890 um apart at
# 312 fF against its limit of 300 fF once extracted (run r14). A driver with a stronger size of its family takes that
# size, as for slew; any other, such as a delay cell, gets a strong buffer beside it that takes over its loads.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
foreach {match driver_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $cap_report] {
  set driver [get_pins -quiet $driver_name]
  if {![llength $driver]} {
    puts "Left the capacitance of port $driver_name to repair_design"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $upsized $name]} {
    continue
  }
  if {[[get_lib_cells -of_objects $cell] is_buffer] && [regexp {^(.*_)([0-9]+)$} $master - family size] && $size < 8
      && [llength [get_lib_cells -quiet */${family}8]]} {
    replace_cell $cell [lindex [get_lib_cells */${family}8] 0]
    dict set upsized $name ${family}8
    puts "Upsized $name from $master to ${family}8 for its capacitance"
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -net [get_nets -of_objects $driver] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_cap_buffer -net_name eco_cap_net
  dict set upsized $name buffered
  puts "Buffered the output of $name ($master) for its capacitance"
}

# Repair setup, then hold with a small margin
# Setup repair must not remove buffers here: the incremental router then finds no segment at the pins of the joined
# net and stops (GRT-0703, run r10).
# Each round reads the extraction of the previous round's routing, and a later round repairs with a wider margin,
# because the repair times a resized or new cell's nets by estimate: run r11's round read +0.054 ns at the end of
# repair and -0.082 ns once routed and extracted.
# From the second round on, only sizing and pin swaps are used: the guides are then those of the previous round's
# incremental routing, and a buffering move failed to build its tree from them (RSZ-0074, run r13).
if {$round == 1} {
  set setup_sequence sizeup,swap,buffer,clone,split
} else {
  set setup_sequence sizeup,swap
}
repair_timing -setup -setup_margin $::env(VEQ_ECO_SETUP_MARGIN) -sequence $setup_sequence -verbose
# Free the scan enable again for hold, so that the shift paths keep their margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose

# Put a delay cell ahead of each hold endpoint that the hold repair left on the driver it had before the round
# In run r30's second round, repair_timing -hold reported g_tap[2].operand_q_s4[1] met without changing a cell,
# and the fresh extraction read -0.002 ns at the fast corner again. The delay cell goes only where the endpoint has
# setup slack to spare for it: sg13g2_dlygate4sd1_1 adds about 0.3 ns at the slow corner.
set hold_delays 0
foreach entry $hold_before {
  lassign $entry pin_name slack driver_before
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin] || $driver_before eq ""} {
    puts "Left hold endpoint $pin_name at $slack ns: no single driver"
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || [get_full_name $driver] ne $driver_before} {
    continue
  }
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack eq "" || $setup_slack < 1.0} {
    puts "Left hold endpoint $pin_name at $slack ns: setup slack $setup_slack ns"
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0] -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold_delay -net_name eco_hold_net
  incr hold_delays
  puts "Put a delay cell ahead of hold endpoint $pin_name at $slack ns, setup slack $setup_slack ns"
}
puts "ECO put $hold_delays delay cells ahead of hold endpoints that the hold repair left"

# Sort the cells into unchanged ones and new or resized ones
set unchanged {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
    && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    lappend unchanged [list $inst [$inst getPlacementStatus]]
  } else {
    incr changed
  }
}
puts "ECO added or resized $changed cells"

# Legalize the new and resized cells around the others, locked in place
foreach entry $unchanged {
  [lindex $entry 0] setPlacementStatus LOCKED
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach entry $unchanged {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or whose cells were added, resized or moved, because an old
# wire on such a net ends at the old pins and stops detailed routing (DRT-1010)
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [veq_net_pins $net]
    || [dict exists $open_nets $name]}]
  foreach iterm [$net getITerms] {
    if {$touched} {
      break
    }
    set inst [$iterm getInst]
    set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set touched [expr {[dict get $cells_before [$inst getName]] ne $cell}]
  }
  if {$touched} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO reroutes $rerouted nets"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1]
log_cmd detailed_route {*}$route_arguments

# Repair antennas on the new wires
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  log_cmd detailed_route {*}$route_arguments
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_${round}_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# Fill the rows again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write this round's block before extracting, since an extraction in this session reorders the wires
set stem $::env(RESULTS_DIR)/6_eco_$round
write_db $stem.odb
write_sdc -no_timestamp $stem.sdc

# Report timing and electrical limits after the change, with a fresh extraction of the block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco_$round.spef
veq_read_parasitics $::env(OBJECTS_DIR)/6_eco_$round.spef
veq_report_timing "After ECO round $round"

# Write the round's worst hold slack with the scan enable free, which covers the shift paths too, its worst setup
# slack with the scan enable held low, as sign-off times the functional mode, its count of slew and capacitance
# violations, and whether all three reach their targets, for the make recipe that decides on another round
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
set open_after [dict size [veq_open_nets]]
set met [expr {$setup_slack >= $::env(VEQ_ECO_SETUP_TARGET) && $hold_slack >= $::env(VEQ_ECO_HOLD_TARGET)
  && $electrical == 0 && $open_after == 0}]
set status [open $stem.status w]
puts $status [format "round %d setup %.3f hold %.3f slew and capacitance violations %d open nets %d %s" $round \
  $setup_slack $hold_slack $electrical $open_after [expr {$met ? "met" : "unmet"}]]
close $status
puts [format "ECO round %d: worst setup %.3f ns, worst hold %.3f ns, %d slew and capacitance violations, %d open\
  nets, targets %s" $round $setup_slack $hold_slack $electrical $open_after [expr {$met ? "met" : "not met"}]]
