# Top clock tree

set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -dont_use_dummy_load -sink_clustering_enable -repair_clock_nets -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L

# Registers moved after the tree
# The tree builder delays the free registers' tree to the partitions'
# insertion delay, and the few free registers at the edges (the skid
# buffers' valid flops) then land 40 to 85 ps after the mean of the port
# registers, against the port skew bar of 47 ps. The top's 265 free
# registers are also sparse, and the builder leaves some of them far from
# the leaf buffer that drives them (job_valid_reg 94 um, 129 ps of clock
# slew at TT against the bar of 60 ps). Each such register is moved: a port
# register more than LIMIT from the port registers' mean arrival, with the
# mean as its target, and a free register more than far_register_um from
# its driver, with the arrival of the registers near that driver as its
# target.
#
# Registers that choose the same tap share a pair of buffers: a driver at
# the tap, on the tap's net, and a buffer at the registers' centre, so that
# no register ends a long wire. A tap is any pin of the tree's nets within
# port_clock_reach_um. The estimate that ranks the taps (the tap's arrival,
# the two buffers and the wire at 0.3 ps/um, as for the memories) leaves out
# the slew at the tap, and correcting from it swung by 50 ps from round to
# round, so each group then tries the best-ranked taps, and a repeater on
# its own net, measures its registers' arrival on each and keeps the best.
# Earlier trials: hanging six registers straight on one leaf net from up to
# 150 um met the skew bar with 167 ps of clock slew at TT, and one buffer at
# the tap gave them 46 ps of skew at best.
set port_clock_buffer BUFx8_ASAP7_75t_L
set port_clock_driver BUFx12f_ASAP7_75t_L
# Delay of the two buffers at the slow corner
set port_clock_buffer_ps 30.0
# Taps are taken this far from the registers
set port_clock_reach_um 200.0
# A register this far from the buffer that drives it is moved too
set far_register_um 40.0

proc clock_root_net {net} {
  for {set depth 0} {$depth < 400} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] free]
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list [$net getName] gated]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {{} gated}
}

proc balance_port_registers {root limit} {
  set registers {}
  foreach port [get_ports -filter "direction == input"] {
    if {![regexp {^(clk|scan|rst)_} [get_full_name $port]]} {
      foreach pin [get_fanout -from $port -flat -endpoints_only] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {![string match scan_* [get_full_name $port]]} {
      foreach pin [get_fanin -to $port -flat -startpoints_only] {
        if {[get_cells -quiet -of_objects $pin] ne ""} {
          dict set registers [get_full_name [get_cells -of_objects $pin]] [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
      }
    }
  }
  set block [ord::get_db_block]
  set arrivals {}
  dict for {name inst} $registers {
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [clock_root_net $net] source kind
    set gated [expr {$kind eq "gated"}]
    if {!$gated && $source ne $root} {
      continue
    }
    set arrival [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] arrival_max_rise]
    lappend arrivals [list $inst $arrival $gated]
  }
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  # Taps: every pin of the tree's nets below the root. A branch taken at a
  # pin starts where the net already runs.
  set taps {}
  foreach candidate [tree_nets $root] {
    lassign $candidate net driver
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      lassign [iterm_centre $iterm] x y
      lappend taps [list $net $x $y [get_full_name $pin] [[$iterm getInst] getName]]
    }
  }
  set tap_arrivals [tap_arrivals $taps]

  # Registers to move, each with the arrival that it should get: the port
  # registers off the mean, and any free register whose clock pin lies far
  # from the buffer that drives it (the tree builder clustered
  # job_valid_reg with registers 140 um away, 80 ps of slew at TT)
  set movers [dict create]
  foreach entry $arrivals {
    lassign $entry inst arrival gated
    if {!$gated && abs($arrival - $mean) > $limit} {
      dict set movers [$inst getName] [list $inst $arrival $mean]
    }
  }
  set late [dict size $movers]
  set far 0
  foreach candidate [tree_nets $root] {
    lassign $candidate net driver
    lassign [iterm_centre $driver] x y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [iterm_centre $iterm] x0 y0
      if {[microns [expr {abs($x - $x0) + abs($y - $y0)}]] <= $::far_register_um || [dict exists $movers [$inst getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      dict set movers [$inst getName] [list $inst $arrival [leaf_arrival $net $driver]]
      incr far
    }
  }

  # A mover's own pin is no tap
  set kept {}
  foreach tap $taps {
    if {![dict exists $movers [lindex $tap 4]]} {
      lappend kept $tap
    }
  }
  set taps $kept

  # Each goes to the tap, on a net other than its own, that the estimate
  # ranks first
  set groups [dict create]
  dict for {name entry} $movers {
    lassign $entry inst arrival target
    lassign [iterm_centre [$inst findITerm CLK]] x0 y0
    set own [[$inst findITerm CLK] getNet]
    set best ""
    set best_cost 1e12
    foreach tap $taps {
      lassign $tap net x y pin
      set tap_arrival [dict get $tap_arrivals $pin]
      if {$net eq $own || $tap_arrival eq ""} {
        continue
      }
      set distance [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
      if {$distance > $::port_clock_reach_um} {
        continue
      }
      set cost [expr {abs($tap_arrival + $::port_clock_buffer_ps + 0.3 * $distance - $target)}]
      if {$cost < $best_cost} {
        set best $tap
        set best_cost $cost
      }
    }
    if {$best ne "" && ($best_cost < abs($arrival - $target) || $best_cost <= $limit)} {
      dict lappend groups $best $inst
      puts [format "cts: %s at %.1f ps goes to %s, about %.1f ps from its target of %.1f ps" \
        $name $arrival [[lindex $best 0] getName] $best_cost $target]
    }
  }

  # A driver and a buffer for each tap
  set master [[ord::get_db] findMaster $::port_clock_buffer]
  set driver_master [[ord::get_db] findMaster $::port_clock_driver]
  set moved 0
  set index 0
  set buffers {}
  dict for {tap insts} $groups {
    set name port_clock_buffer_$index
    set buffer [odb::dbInst_create $block $master $name]
    set driver [odb::dbInst_create $block $driver_master port_clock_driver_$index]
    set trunk [odb::dbNet_create $block port_clock_trunk_$index]
    $trunk setSigType CLOCK
    [$driver findITerm Y] connect $trunk
    [$buffer findITerm A] connect $trunk
    set branch [odb::dbNet_create $block port_clock_net_$index]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    set target 0.0
    set before 0.0
    set nets {}
    foreach inst $insts {
      set iterm [$inst findITerm CLK]
      lappend nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $branch
      lassign [dict get $movers [$inst getName]] - arrival register_target
      set target [expr {$target + $register_target}]
      set before [expr {$before + $arrival}]
    }
    set target [expr {$target / [llength $insts]}]
    set before [expr {abs($before / [llength $insts] - $target)}]
    hang_buffer $buffer $tap $insts
    lappend buffers [list $buffer $insts $target $tap $nets $before]
    incr index
  }
  global_connect

  # Each group tries the taps that the estimate ranks first and keeps the
  # best measured one. A group whose best tap is no nearer its target than
  # where the tree builder left it (or, for a far register, more than 30 ps
  # off) goes back.
  set tried 12
  set kept {}
  foreach entry $buffers {
    lassign $entry buffer insts target tap nets before
    lassign [group_centre $insts] cx cy
    set ranked {}
    foreach candidate $taps {
      lassign $candidate net x y pin
      set tap_arrival [dict get $tap_arrivals $pin]
      set distance [microns [expr {abs($x - $cx) + abs($y - $cy)}]]
      if {$tap_arrival eq "" || $distance > $::port_clock_reach_um} {
        continue
      }
      lappend ranked [list [expr {abs($tap_arrival + $::port_clock_buffer_ps + 0.3 * $distance - $target)}] $candidate]
    }
    # and, as a repeater, the driver of the net that the first of them was on
    set trials {}
    foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$tried - 1}]] {
      lappend trials [lindex $item 1]
    }
    set own [lindex $nets 0]
    foreach iterm [$own getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [iterm_centre $iterm] x y
        lappend trials [list $own $x $y {} [[$iterm getInst] getName]]
      }
    }
    set best $tap
    set best_error 1e12
    foreach candidate $trials {
      hang_buffer $buffer $candidate $insts
      estimate_parasitics -placement
      set error [expr {abs([group_arrival $insts] - $target)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best_error < max($before, 30.0)} {
      hang_buffer $buffer $best $insts
      lappend kept [list $buffer $insts $target $best]
      incr moved [llength $insts]
    } else {
      set branch [[$buffer findITerm Y] getNet]
      foreach inst $insts net $nets {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "cts: %d registers stay where they were, %.1f ps from a target of %.1f ps, against %.1f ps at best on a buffer" \
        [llength $insts] $before $target $best_error]
      set trunk [[$buffer findITerm A] getNet]
      set driver [[lindex [$trunk getITerms] 0] getInst]
      foreach iterm [$trunk getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $branch
      odb::dbNet_destroy $trunk
    }
  }
  set buffers $kept
  estimate_parasitics -placement
  foreach entry $buffers {
    lassign $entry buffer insts target tap
    puts [format "cts: %s on %s drives %d registers at %.1f ps for a target of %.1f ps" [$buffer getName] \
      [[lindex $tap 0] getName] [llength $insts] [group_arrival $insts] $target]
  }
  puts "cts: $moved registers moved of $late port registers ([llength $arrivals] in all) more than $limit ps from the mean and $far registers more than $::far_register_um um from their buffer"
}

# Mean arrival at the register clock pins of a leaf net that lie within
# far_register_um of its driver: the arrival that the tree builder meant for
# the leaf. A far register's own arrival carries the long wire to it (68 ps
# of 718.5 ps for job_valid_reg, 185 um from its leaf buffer), and with that
# as its target no tap came within 30 ps of it, so it stayed on the long wire
# and the global route stage's repair put a repeater on the clock net (68.2
# ps of clock slew at TT in the top's whole run). The driver's own arrival
# stands in where no register lies near.
proc leaf_arrival {net driver} {
  lassign [iterm_centre $driver] x y
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [iterm_centre $iterm] x0 y0
    if {[microns [expr {abs($x - $x0) + abs($y - $y0)}]] > $::far_register_um} {
      continue
    }
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
  }
  return [expr {$total / $count}]
}

# Arrival at each tap's pin, "" where there is none
proc tap_arrivals {taps} {
  set arrivals [dict create]
  foreach tap $taps {
    set pin [lindex $tap 3]
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    dict set arrivals $pin [expr {[string is double -strict $arrival] ? $arrival : ""}]
  }
  return $arrivals
}

proc group_centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [iterm_centre [$inst findITerm CLK]] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc group_arrival {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $insts]}]
}

# The group's driver goes on the tap's net, at the tap, and its buffer at
# the registers' centre
proc hang_buffer {buffer tap insts} {
  lassign $tap net x y
  lassign [group_centre $insts] cx cy
  set trunk [[$buffer findITerm A] getNet]
  foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
}
