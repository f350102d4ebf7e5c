# Useful skew: clock chosen clock gates later by a chain of buffers at their clock input
#
# VEQ_LATE_CLOCK_GATES lists GATE:COUNT pairs. Each gate's clock input gets COUNT sg13g2_buf_8 in series, each about
# 0.12 ns at the slow corner, the size of the tree builder's own delay buffers. Buffers already in series ahead of
# the gate count toward COUNT, so that the ECO can call this on a block whose tree has some or all of them.
# The buffers are placed at the gate and legalized by the caller's detailed placement.
proc veq_delay_clock_gates {gates} {
  set block [ord::get_db_block]
  set buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
  set inserted 0
  foreach entry $gates {
    if {![regexp {^(\S+):([0-9]+)$} $entry -> gate_name count] || $count < 1} {
      error "VEQ_LATE_CLOCK_GATES entry '$entry' is not GATE:COUNT"
    }
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "No clock gate $gate_name"
    }
    set clock_pin [$gate findITerm CLK]
    set stem "skewbuf_[string map {. _ [ _ ] _} $gate_name]"
    # Count the skew buffers already in series ahead of the gate
    set present 0
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match ${stem}* [$driver getName]]} {
        break
      }
      incr present
      set net [[$driver findITerm A] getNet]
    }
    if {$present >= $count} {
      puts "Clock gate $gate_name already has $present skew buffers"
      continue
    }
    lassign [$gate getLocation] x y
    for {set index $present} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $gate_name/CLK] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $stem -net_name ${stem}_net
      [$clock_pin getNet] setSigType CLOCK
      incr inserted
    }
    puts "Clocked $gate_name through $count skew buffers"
  }
  return $inserted
}
