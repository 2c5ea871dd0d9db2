# Scan flop swap (floorplan) and chain stitching by location (after global placement)

set synchroniser_pattern {(^|[./])stage_(first|second)($|[^a-z])}
set spare_prefix spare_

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# The flops of frl_sync keep their names (stage_first, stage_second) when
# synthesis keeps register names. A netlist that lost them still names the
# nets around them, so we also look at D and at QN, directly or through one
# inverter.
proc is_synchroniser {inst} {
  global synchroniser_pattern
  set module [$inst getModule]
  while {$module ne "NULL" && [$module getModInst] ne "NULL"} {
    if {[string match *frl_sync* [$module getName]]} {
      return 1
    }
    set module [[$module getModInst] getParent]
  }
  if {[regexp $synchroniser_pattern [$inst getName]]} {
    return 1
  }
  if {[regexp {(^|[./])stage_first($|[^a-z])} [net_name [$inst findITerm D]]]} {
    return 1
  }
  set outputs [list [net_name [$inst findITerm QN]]]
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[string match INV* [$master getName]] && [$load isInputSignal]} {
        lappend outputs [net_name [[$load getInst] findITerm Y]]
      }
    }
  }
  foreach name $outputs {
    if {[regexp $synchroniser_pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every DFFHQN flop but the synchronisers becomes the SDFH of the same
# drive and flavour, with SE on scan_en; SI stays open until stitching
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
      continue
    }
    if {[is_synchroniser $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] synchroniser flops kept"
  foreach name $kept {
    puts "scan: kept $name"
  }
  if {$kept eq {}} {
    utl::warn FLW 1 "no synchroniser flop found; check the register names in the netlist"
  }
  return $swapped
}

# The clock port behind a register: through clock gates and buffers back to
# the port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Serpentine order: bands of rows, west to east and back
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -command compare_serpentine $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops behind a clock gate that was split by place stay together in a
# chain: each split gate's flops follow one another from the first of them
# in serpentine order, so that a shift from one flop to the next crosses no
# skew between gates except at the group's ends.
proc group_by_split_gate {flops} {
  set block [ord::get_db_block]
  set groups [dict create]
  set keys {}
  foreach inst $flops {
    set key ""
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set name [$driver getName]
      if {[string match *_clone* $name] || [$block findInst ${name}_clone1] ne "NULL"} {
        set key $name
      }
    }
    lappend keys $key
    dict lappend groups $key $inst
  }
  set ordered {}
  set placed [dict create]
  foreach inst $flops key $keys {
    if {$key eq ""} {
      lappend ordered $inst
    } elseif {![dict exists $placed $key]} {
      dict set placed $key 1
      lappend ordered {*}[dict get $groups $key]
    }
  }
  return $ordered
}

proc compare_serpentine {a b} {
  set row [expr {[lindex $b 0] - [lindex $a 0]}]
  if {$row != 0} {
    return $row
  }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

# The port's present driver (the tie of the RTL's constant, and any
# buffer that synthesis put after it) goes once the port is reconnected
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver ne "" && [regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set net [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
}

# Chain 0 takes the clk_ring flops, chains 1 to 3 the clk_core flops in
# three equal parts by location. The report lists each chain in scan order.
proc stitch_scan_chains {report} {
  global spare_prefix design
  set block [ord::get_db_block]
  set domains [dict create clk_ring {} clk_core {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
  }
  set site [[lindex [$block getRows] 0] getSite]
  set band [expr {[$site getHeight] * 20}]

  set chains [list [serpentine [dict get $domains clk_ring] $band]]
  set core [dict get $domains clk_core]
  set keyed {}
  foreach inst $core {
    lassign [$inst getLocation] x y
    lappend keyed [list $y $x $inst]
  }
  set sorted {}
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  # A partition stitches four chains; the top only its own two, since the
  # others run through the partitions
  set scan_chains [expr {$design eq "frl_top" ? 2 : 4}]
  set parts [expr {$scan_chains - 1}]
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend chains [group_by_split_gate [serpentine [lrange $sorted $first $last] $band]]
  }

  set handle [open $report w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    if {$flops eq {}} {
      error "scan chain $chain is empty"
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    release_port $output
    $output connect $previous
    set domain [expr {$chain == 0 ? "clk_ring" : "clk_core"}]
    puts "scan: chain $chain ($domain) [llength $flops] flops"
    puts $handle "chain $chain $domain [llength $flops]"
    foreach inst $flops {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
}
