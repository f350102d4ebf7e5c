# Oloron-VEQ synthesis
yosys -import
package require json

# Read the source list
set handle [open $::env(DESIGN_JSON)]
set design [::json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set sources [dict get $design files]
puts "Synthesizing $top from [llength $sources] files"

# Map against the slow corner, where the core clock closes
set liberty_files $::env(SLOW_LIB_FILES)
set cell_liberty [lindex $liberty_files 0]
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files
set blackboxes {}
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend blackboxes --blackboxed-module $cell
}

# Elaborate
set include_args {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach folder [dict get $design inc] {
    lappend include_args -I$folder
  }
}
read_slang -D SYNTHESIS --top $top {*}$include_args {*}$blackboxes {*}$sources
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# Keep cloned registers apart: the RTL marks them (* keep *), which protects only the wire, so mark the flip-flops
# that drive such wires as well, or opt_merge folds every clone back into one register
yosys proc
yosys {select -set kept_wires w:* a:keep %i}
yosys {select -set kept_flops @kept_wires %ci1 t:$dff t:$adff t:$dffe t:$adffe t:$sdff t:$aldff %u %u %u %u %u %i}
yosys {setattr -set keep 1 @kept_flops}
yosys {select -clear}

# Flatten and run the generic passes
synth -flatten -booth -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $cell_liberty {*}$dont_use_args
opt
setundef -zero

# Write the driver and load that ABC assumes
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

# Map the logic of the tightest stages for delay, one stage at a time
# ABC takes one required time for the whole netlist and relaxes an unreachable one to its own worst path. In the
# flat block that path is a reset select from test_mode (5.8 ns in ABC's model), so every stage was mapped for area
# below it. Each stage's input cone, from the D pins of its registers back to other registers, is therefore mapped
# alone with an unreachable target first, so that its own worst path sets its required time.
set stage_script $::env(OBJECTS_DIR)/abc_stage.script
set handle [open $stage_script w]
puts $handle "strash\ndch\nmap -D 1000 -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set gate_types {$_AND_,$_OR_,$_XOR_,$_XNOR_,$_NAND_,$_NOR_,$_ANDNOT_,$_ORNOT_,$_NOT_,$_MUX_,$_NMUX_,$_BUF_,$_AOI3_,$_OAI3_,$_AOI4_,$_OAI4_}
foreach {stage patterns} $::env(VEQ_DELAY_STAGES) {
  set wires [lmap pattern [split $patterns ,] {string cat w: $pattern}]
  yosys select -set ends {*}$wires {*}[lrepeat [expr {[llength $wires] - 1}] %u] %ci1
  yosys select -set cone @ends %ci1:+sg13g2_dfrbpq_1\[D\] %ci*:+$gate_types t:\$_*_ %i
  set gates [llength [tee -q -s result.string select -list @cone]]
  if {!$gates} {
    error "stage $stage: no logic in the input cone of $patterns"
  }
  puts "Mapping $gates gates of $stage for delay"
  abc -script $stage_script -liberty $cell_liberty {*}$dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr @cone
}
yosys select -clear

# Map the rest against the core period
abc -script $::env(SCRIPTS_DIR)/abc_area.script -liberty $cell_liberty {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Check and report
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}[concat {*}[lmap file $liberty_files {list -liberty $file}]]
check -assert -mapped

# Count cells without the buffers that the floorplan removes
tee -q -o $::env(OBJECTS_DIR)/synth_stat.json stat -json
set handle [open $::env(OBJECTS_DIR)/synth_stat.json]
set statistics [::json::json2dict [read $handle]]
close $handle
set type_counts [dict get [lindex [dict values [dict get $statistics modules]] 0] num_cells_by_type]
set counts [dict create all 0 logic 0 buffers 0 ties 0 flops 0 macros 0]
dict for {type number} $type_counts {
  dict incr counts all $number
  if {[regexp {^sg13g2_buf_} $type]} {
    dict incr counts buffers $number
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $type]} {
    dict incr counts ties $number
  } elseif {[regexp {^RM_IHPSG13_} $type]} {
    dict incr counts macros $number
  } else {
    dict incr counts logic $number
    if {[regexp {^sg13g2_s?df} $type]} {
      dict incr counts flops $number
    }
  }
}
set count_report [open $::env(REPORTS_DIR)/synth_cells.txt w]
foreach {label key} {logic_cells logic flip_flops flops buffers buffers ties ties macros macros all_cells all} {
  puts $count_report "$label [dict get $counts $key]"
}
close $count_report
puts "Cells: [dict get $counts logic] logic without buffers and ties, [dict get $counts all] in all"

# Write the netlist for the floorplan
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
