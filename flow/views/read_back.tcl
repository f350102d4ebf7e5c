# Read the abstract and the timing models back

foreach name {VIEWS_TECH_LEF VIEWS_LEF VIEWS_LIBS} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}

# Read the abstract over the technology
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster veq]
if {$master eq "NULL"} {
  puts "Error: $::env(VIEWS_LEF) has no macro veq"
  exit 1
}
puts "Abstract veq: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"

# Read each model
foreach liberty $::env(VIEWS_LIBS) {
  read_liberty $liberty
  puts "Model $liberty: [llength [get_lib_pins [file rootname [file tail $liberty]]/veq/*]] pins and buses"
}
