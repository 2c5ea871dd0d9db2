# Hold margin of the top's data inputs, for the top's repairs alone
#
# The port budgets follow the mean clock arrival of the level's registers
# (at_mean_arrival in the constraints). Flat timing takes that mean over the
# partitions' registers as well, which arrive earlier than the top's own,
# and so reads the top's input paths about 7 ps tighter than the top alone:
# -2.3 ps of hold at FF func on desc_data into u_descriptor_input, where the
# top alone read +4.7 ps (the top of record on the frozen ACK outline). A
# hold margin of 20 ps on every path of the top instead put 4,639 hold
# buffers in at the tree stage and left the worst path at +4.5 ps after
# global route (runs/closure.rst). So the top's repairs see the minimum
# input delay of each data input lowered by top_input_hold_ps, and only the
# paths from those ports get the margin. Sign-off and flat timing read the
# constraints as they are written. At 10 ps the top on the mended bank
# kept +1.6 ps after routing by the repair stage's extraction and read
# -3.5 ps in its whole run (ack_ready to ack_valid_reg at FF), so the
# margin is 20 ps.
set top_input_hold_ps 20.0

# The same margin put two HB4xp67 on each of 33 hdr_data inputs in the
# tree stage: the inputs fork to a spare register, which needed the delay,
# and through an AO21 to a header register, whose setup at SS then missed by
# -5.9 ps (the top rebuilt on the fixed ACK partition; the pair cost 246 ps
# at SS and 83 ps at FF, where the spare register's hold read +69 ps). The
# top's hold repairs therefore keep a setup margin: a delay that would leave
# less setup slack than this is not inserted.
set top_hold_setup_margin 20

proc tighten_input_hold {} {
  set core [at_mean_arrival clk_core]
  set ring [at_mean_arrival clk_ring]
  set delay [expr {-$::top_input_hold_ps}]
  set count 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[regexp {^(clk|scan|rst)_} $name]} {
      continue
    }
    set clock [expr {[string match ring_* $name] ? $ring : $core}]
    set_input_delay {*}$clock -min $delay $port
    incr count
  }
  puts "top_hold: minimum input delay of $count data inputs lowered to $delay ps for repair"
}
