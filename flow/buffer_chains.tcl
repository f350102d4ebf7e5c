# Rebuffer chains

# Remove the buffers that setup repair strung into chains
# repair_timing can put dozens of single-load rebuffer cells in series on a side path, which then turns critical.
# Run r06 had 28 of them in series, 3.4 ns in all, ahead of one accumulator register from the clock-tree repair.
proc veq_remove_buffer_chains {} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set members [$inst getName] 1
      dict set members [[lindex $loads 0] getName] 1
    }
  }
  set names [dict keys $members]
  if {![llength $names]} {
    utl::info FLW 950 "Found no rebuffer chains"
    return
  }
  utl::info FLW 951 "Removing [llength $names] buffers in rebuffer chains"
  remove_buffers {*}[get_cells $names]
}
