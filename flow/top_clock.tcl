# Top clock tree

set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -dont_use_dummy_load -sink_clustering_enable -repair_clock_nets -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L

# Port registers off the mean
# The tree builder delays the free registers' tree to the partitions'
# insertion delay, and the few free registers at the edges (the skid
# buffers' valid flops) then land 50 to 85 ps after the gated port registers
# beside them, over the 47 ps port skew bar. Each free port register more
# than LIMIT from the port registers' mean arrival is moved to the tree net
# nearby whose arrival at its pin is nearest the mean, the wire counted at
# 0.3 ps/um as for the memories. Only nets within 80 um are taken: a trial
# that took them from 150 um gave those registers 167 ps of clock slew at
# TT, against the bar of 60 ps.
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
  set candidates [tree_nets $root]
  set moved 0
  foreach entry $arrivals {
    lassign $entry inst arrival gated
    if {$gated || abs($arrival - $mean) <= $limit} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lassign [iterm_centre $iterm] x0 y0
    set best ""
    set best_cost 1e12
    foreach candidate $candidates {
      lassign $candidate net driver
      lassign [iterm_centre $driver] x y
      set distance [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
      if {$distance > 80.0} {
        continue
      }
      set driver_arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set cost [expr {abs($driver_arrival + 0.3 * $distance - $mean)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne "" && $best_cost < abs($arrival - $mean)} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "cts: %s at %.1f ps moved to %s, about %.1f ps from the mean of %.1f ps" \
        [$inst getName] $arrival [$best getName] $best_cost $mean]
    }
  }
  puts "cts: $moved of [llength $arrivals] port registers moved nearer the mean"
}
