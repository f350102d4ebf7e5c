# Scan flop replacement

# Link the synthesized netlist
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 901 "scan_en has no net to drive the scan enables"
}
set scan_enable [$scan_enable_port getNet]

# Replace every plain flop by the scan flop, keeping its name and nets. swapMaster refuses masters with other
# pins, so each flop is created anew. This runs before the constraints are read, because their register lists
# would lose the old instances, and long before the power grid, after which scan_replace crashes on this kit.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} $master_name]} {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr replaced
}

# Refuse any flop or latch left without scan
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrb|dl[lh])} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 902 "Sequential cells without scan: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 903 "Replaced $replaced flops by sg13g2_sdfrbp_1"

# Read the constraints against the scan flops and save the database
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
write_db $::env(RESULTS_DIR)/1_synth.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/1_synth.sdc
