# Constraint, macro and supply check after global placement

set failures 0

# Print one item and count it if it fails
proc report {item passed detail} {
  global failures
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# Load the placed database with the constraints of one sign-off mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "Checking 3_3_place_gp.odb in mode $::env(VEQ_MODE)"

# Read the constraints and catch any warning, such as a name that matches nothing
utl::teeStringBegin
read_sdc $::env(VEQ_SDC)
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $messages]
report "constraints" [expr {![llength $warnings]}] \
  [expr {[llength $warnings] ? [join [lrange $warnings 0 4] "; "] : "read without warnings"}]

# Find unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set issues [regexp -all -inline -line {^Warning: .*$} $messages]
report "timing setup" [expr {![llength $issues]}] \
  [expr {[llength $issues] ? [join [lrange $issues 0 4] "; "] : "no unconstrained endpoint, unclocked register or loop"}]

# Check that the macros are fixed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend problems "overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  report "macro [$inst getName]" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "legal"}]
}

# Check that every supply pin is on a supply net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report "supply pins" [expr {![llength $floating]}] \
  [expr {[llength $floating] ? [join [lrange $floating 0 4] ", "] : "every supply pin on VDD or VSS"}]

# Check that each macro reaches the grid. Cells are not on their rows until detailed placement, so only
# macros count here.
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  catch {check_power_grid -net $net_name}
  set messages [utl::teeStringEnd]
  set cut_off {}
  foreach {match name} [regexp -all -inline {Unconnected instance (\S+)/\S+} $messages] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend cut_off $name
    }
  }
  report "grid $net_name" [expr {![llength $cut_off]}] \
    [expr {[llength $cut_off] ? "not reached: [lsort -unique $cut_off]" : "every macro reaches the grid"}]
}

if {$failures} {
  puts "Placement check: $failures items failed"
  exit 1
}
puts "Placement check: every item passed"
