# Register cloning for the register fanout limit, after global placement
# Synthesis maps for delay and copies logic freely, so how many gates one register bit drives follows the mapping:
# the same RTL gave 16 loads at most in run r35 and 17 on two bits in run r41. Every datapath register bit that drives
# more than the limit, counted through buffers and inverters as the register fanout check counts, gets clones
# beside it. Its direct loads are cut into groups along the axis of their widest spread, one group to each copy, and
# each clone starts at the centre of its group. Loads behind buffers and inverters count one by one: those that move
# join the clone's output of their polarity directly, and repeaters left without loads are removed; placement
# repair buffers the new nets again. A clone takes the register's inputs, so it holds the same
# state in every mode, and its name is the register's with _clone and a number, so that it keeps the RTL register's
# name.
# This runs before the scan chains are stitched, which then take the clones in by location.

source scripts/datapath_registers.tcl

namespace eval veq_fanout {
  variable registers {^sg13g2_s?df}
  # Loads that one copy is cut to, below the limit so that later repair can add a gate or two
  variable group_target 12
}

# Loads behind one input pin, counted as the register fanout check counts them: a repeater's own loads, or one for
# a gate or a macro
proc veq_fanout::sink_loads {iterm} {
  set inst [$iterm getInst]
  set outputs [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}]
  if {[regexp $::repeater_masters [[$inst getMaster] getName]]} {
    return [tcl::mathop::+ 0 {*}[lmap output $outputs {net_loads [$output getNet]}]]
  }
  return [expr {[llength $outputs] || [[$inst getMaster] isBlock] ? 1 : 0}]
}

# The loads of a net behind its buffers, inverters and delay cells, each as {iterm loads inverted}, where inverted
# says whether an odd number of inverters lies between. A repeater that also drives a port counts as one load of
# its own loads, since the port stays on the register.
proc veq_fanout::leaf_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set outputs [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? [$output getNet] : [continue]}}]
    if {[regexp $::repeater_masters $master] && [llength $outputs] == 1 && [lindex $outputs 0] ne "NULL" \
      && ![llength [[lindex $outputs 0] getBTerms]]} {
      lappend sinks {*}[veq_fanout::leaf_sinks [lindex $outputs 0] \
        [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
      continue
    }
    lappend sinks [list $iterm [veq_fanout::sink_loads $iterm] $inverted]
  }
  return $sinks
}

# Remove the repeaters that a net's moved loads left without loads, back from the leaves
proc veq_fanout::remove_idle_repeaters {net} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set pending [list $net]
    while {[llength $pending]} {
      set current [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp $::repeater_masters [[$inst getMaster] getName]]} {
          continue
        }
        set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? [$out getNet] : [continue]}}] 0]
        if {$output eq "" || $output eq "NULL"} {
          continue
        }
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          incr removed
          set changed 1
          break
        }
        lappend pending $output
      }
      if {$changed} {
        break
      }
    }
  }
  return $removed
}

proc veq_fanout::in_rule {name} {
  foreach pattern $::datapath_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cut a list of {iterm loads x y pin} into groups of about equal loads along the axis of widest spread
proc veq_fanout::cut {sinks groups} {
  set xs [lmap sink $sinks {lindex $sink 2}]
  set ys [lmap sink $sinks {lindex $sink 3}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set sorted [lsort -integer -index $axis $sinks]
  set total [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]
  set result {}
  set group {}
  set taken 0
  set index 1
  foreach sink $sorted {
    # Close a group once adding the next sink would pass its share of the loads
    if {[llength $group] && $index < $groups && $taken + [lindex $sink 1] > $total * $index / double($groups)} {
      lappend result $group
      set group {}
      incr index
    }
    lappend group $sink
    incr taken [lindex $sink 1]
  }
  lappend result $group
  return $result
}

proc veq_fanout::clone_registers {} {
  variable registers
  variable group_target
  set block [ord::get_db_block]
  set limit $::register_fanout_limit
  set cloned 0
  set clones 0

  # A clone loads the register's data input, so a register that feeds others can pass the limit once they are
  # cloned: repeat until a pass clones nothing
  for {set pass 1} {$pass <= 4} {incr pass} {
    set cloned_before $cloned

    # Take the registers first, since cloning removes repeaters
    set candidates {}
    foreach inst [$block getInsts] {
      if {[regexp $registers [[$inst getMaster] getName]] && [veq_fanout::in_rule [string map {\\ {}} [$inst getName]]]} {
        lappend candidates $inst
      }
    }
    foreach inst $candidates {
      set name [string map {\\ {}} [$inst getName]]

      # Gather the direct loads of each output with their loads and places; output ports stay on the register
      set sinks {}
      set kept 0
      set total 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out*} [$bterm getName]]} {
            incr kept
          }
        }
        set pin [[$output getMTerm] getName]
        set opposite [dict get {Q Q_N Q_N Q} $pin]
        if {[[$inst getMaster] findMTerm $opposite] eq "NULL"} {
          set opposite ""
        }
        foreach sink [veq_fanout::leaf_sinks $net 0] {
          lassign $sink iterm loads inverted
          lassign [[$iterm getInst] getLocation] x y
          if {$inverted && $opposite eq ""} {
            utl::error FLW 910 "Cloning $name: an inverted load and no inverted output on [[$inst getMaster] getName]"
          }
          lappend sinks [list $iterm $loads $x $y [expr {$inverted ? $opposite : $pin}]]
        }
      }
      set total [expr {$kept + [tcl::mathop::+ 0 {*}[lmap sink $sinks {lindex $sink 1}]]}]
      if {$total <= $limit} {
        continue
      }

      # Cut the loads into copies of about the target each
      set groups [expr {max(2, int(ceil($total / double($group_target))))}]
      set cut [veq_fanout::cut $sinks $groups]
      set group_loads [lmap group $cut {tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 1}]}]
      lset group_loads 0 [expr {[lindex $group_loads 0] + $kept}]
      if {[tcl::mathfunc::max {*}$group_loads] > $limit} {
        utl::error FLW 911 "Cloning $name: its $total loads cut into [join $group_loads {, }], over $limit"
      }

      # The first group stays on the register; each other one moves to a new clone beside its loads
      set base_name [$inst getName]
      for {set index 1} {$index < [llength $cut]} {incr index} {
        set group [lindex $cut $index]
        set suffix $index
        while {[$block findInst "${base_name}_clone$suffix"] ne "NULL"} {
          incr suffix
        }
        set clone [odb::dbInst_create $block [$inst getMaster] "${base_name}_clone$suffix"]
        if {$clone eq "NULL"} {
          utl::error FLW 912 "Cloning $name: cannot create ${base_name}_clone$suffix"
        }
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set nets [dict create]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
          lassign $sink iterm loads x y pin
          if {![dict exists $nets $pin]} {
            set net [odb::dbNet_create $block "[$inst getName]_${pin}_clone$suffix"]
            [$clone findITerm $pin] connect $net
            dict set nets $pin $net
          }
          $iterm disconnect
          $iterm connect [dict get $nets $pin]
          incr sum_x $x
          incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr clones
      }
      # Remove the repeaters whose loads all moved to clones
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          veq_fanout::remove_idle_repeaters [$output getNet]
        }
      }
      incr cloned
      utl::info FLW 913 "Cloned $name: $total loads into [join $group_loads { + }]"
    }
    if {$cloned == $cloned_before} {
      break
    }
  }

  # Every register in the rule must now be within the limit
  set over {}
  foreach inst [$block getInsts] {
    if {![regexp $registers [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![veq_fanout::in_rule $name]} {
      continue
    }
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        incr loads [net_loads [$output getNet]]
      }
    }
    if {$loads > $limit} {
      lappend over "$name ($loads)"
    }
  }
  if {[llength $over]} {
    utl::error FLW 914 "Registers over $limit loads after cloning: [join $over {, }]"
  }
  utl::info FLW 915 "Fanout cloning: $cloned registers over $limit loads, $clones clones added"
}

veq_fanout::clone_registers
