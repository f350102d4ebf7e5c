# Registers held to the register fanout limit of 16, and how their loads are counted
# These are the registers of the forward path and the update loop, which all live in u_datapath: input
# registers, basis, delay line, tap operands, products, regressors, error signs, steps, accumulators, coefficients,
# staging registers, sum tree, slicer, parameter sets, symbol tags and output registers. Synthesis names a register
# after the top-level net that it drives, so the output registers appear as out_* and the swap, staging, parameter
# and adaptation strobes that the controllers hand to the datapath under their port names. Resets and scan enable
# come from ports and reset synchronizers, so they are outside the rule.
set ::datapath_patterns {
  u_datapath.*
  out_*
  tag_*
  adapt_enable*
  stage_load_early*
  save_early*
  param_load_early*
  param_set_select*
  param_profile*
}
set ::register_fanout_limit 16
set ::repeater_masters {^sg13g2_(buf|inv|dlygate)}

# Count the loads of a net, through buffers, inverters and delay cells
# Scan data inputs and scan_out ports are left out, because placement sets the chain order and its ends.
proc net_loads {net} {
  global repeater_masters
  set loads 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    incr loads [llength [lmap bterm [$net getBTerms] {
      expr {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out*} [$bterm getName]] ? 1 : [continue]}
    }]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}]
      if {[regexp $repeater_masters [[$inst getMaster] getName]]} {
        foreach output $outputs {
          lappend pending [$output getNet]
        }
      } elseif {[llength $outputs] || [[$inst getMaster] isBlock]} {
        incr loads
      }
    }
  }
  return $loads
}
