# Worst setup slack per pipeline stage

# The database, its constraints and the report path come from the environment
foreach name {STAGE_ODB STAGE_SDC STAGE_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL stage slack: $name is not set"
    exit 1
  }
}
set spread_limit 1.8

# Map register names to stages: most carry their stage as a suffix, the rest are listed here
set named_stages {
  {u_datapath\..*accumulator_[iq]}  11 update
  {u_datapath\..*coefficient_[iq]}  11 update
  {^out_}                           11 forward
  {u_datapath\..*delayed_[iq]}       4 forward
  {u_datapath\..*v3_previous_[iq]}   4 forward
}

# Load the placed or routed design at the slow corner
set liberty_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $liberty_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $liberty_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Collect the worst slack of every clk register endpoint by stage
set worst [dict create]
set unmatched 0
foreach pin [get_pins -hierarchical */D] {
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  if {![string match "u_datapath.*" $inst_name] && ![string match "out_*" $inst_name]} {
    continue
  }
  set stage ""
  set loop forward
  if {[regexp {_s(\d+)(\[|\$|\.|_|$)} $inst_name -> stage]} {
    set loop [expr {[regexp {regressor|error_for|term_|step_} $inst_name] ? "update" : "forward"}]
  } else {
    foreach {pattern named_stage named_loop} $named_stages {
      if {[regexp $pattern $inst_name]} {
        set stage $named_stage
        set loop $named_loop
        break
      }
    }
  }
  if {$stage eq ""} {
    incr unmatched
    continue
  }
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {![llength $path]} {
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  set key [format "S%02d" $stage]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $loop $inst_name]
  }
}

# Write the table and judge the spread, leaving out the input port stage
set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-6s %10s  %-8s %s" stage "slack_ns" loop "worst register"]
set low 1e9
set high -1e9
foreach key [lsort [dict keys $worst]] {
  set stage $key
  lassign [dict get $worst $key] slack loop inst_name
  puts $report [format "%-6s %10.3f  %-8s %s" S[scan [string range $stage 1 end] %d] $slack $loop $inst_name]
  if {$stage ne "S01"} {
    set low [expr {min($low, $slack)}]
    set high [expr {max($high, $slack)}]
  }
}
set spread [expr {$high - $low}]
puts $report [format "spread %.3f ns (limit %.1f), %d datapath registers outside the stage map" $spread $spread_limit $unmatched]
close $report
puts [exec cat $::env(STAGE_REPORT)]

if {[dict size $worst] < 10} {
  puts "FAIL stage slack: only [dict size $worst] stages found"
  exit 1
}
if {$spread > $spread_limit} {
  puts [format "FAIL stage slack: spread %.3f ns over %.1f ns" $spread $spread_limit]
  exit 1
}
puts [format "PASS stage slack: spread %.3f ns" $spread]
exit 0
