# Clock gate cloning by placement
#
# A gate whose registers the placer spreads over the partition (the ACK
# job entries' 161 registers span about 115 um, since each bit sits by its
# column of the read multiplexer) gets a subtree of four levels below it, so
# it is clocked about 150 ps ahead of its registers and its enable loses that
# time. Each such gate is split here into gates that serve one compact group
# of its registers each: the registers are halved along the longer side of
# their bounding box until a group holds at most GROUP of them, and a copy of
# the gate, on the same clock, enable and test enable, is placed at each
# group's centre. The tree builder then has one level or none to add below
# each gate. Gates with no more than LIMIT registers are left as they are.

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a list of {iterm x y} along its longer side until each part holds
# at most GROUP sinks
proc split_sinks {sinks group} {
  if {[llength $sinks] <= $group} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $group] \
    [split_sinks [lrange $sorted $half end] $group]]
}

proc clone_clock_gates {limit group} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set cloned 0
  set added 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [gate_sinks $net] {
      lassign [sink_location $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $limit} {
      continue
    }
    set groups [split_sinks $sinks $group]
    set master [$gate getMaster]
    set inputs {}
    foreach pin {CLK ENA SE} {
      lappend inputs $pin [[$gate findITerm $pin] getNet]
    }
    set number 0
    foreach part $groups {
      set sx 0
      set sy 0
      foreach sink $part {
        incr sx [lindex $sink 1]
        incr sy [lindex $sink 2]
      }
      set cx [expr {$sx / [llength $part]}]
      set cy [expr {$sy / [llength $part]}]
      if {$number == 0} {
        # The gate itself keeps the first group and its net
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master [$gate getName]_clone$number]
        set clone_net [odb::dbNet_create $block [$net getName]_clone$number]
        $clone_net setSigType CLOCK
        foreach {pin driver} $inputs {
          [$inst findITerm $pin] connect $driver
        }
        [$inst findITerm GCLK] connect $clone_net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $clone_net
        }
        incr added
      }
      $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr number
    }
    incr cloned
  }
  puts "clock gates: $cloned gates over $limit registers split into groups of at most $group, $added copies added"
}
