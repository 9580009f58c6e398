# The queue's gates take tri_ready in their enable, which the port budget
# leaves about 190 ps after the mean clock arrival. Each gate's registers are
# split into small groups behind copies of it, so that its clock pin lies one
# stage above them and not a whole subtree.
split_clock_gates u_queue.g_entry*.u_gate.u_icg $gate_group $gate_master
detailed_placement

# ring banks and table off the tree while it is built
set macro_clocks [detach_macro_clocks {wclk rclk}]

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew
attach_macro_clocks $macro_clocks $macro_clock_buffer

# The gate copies stand one stage above their registers, so they and the
# registers lie about a buffer's delay ahead of the mean arrival, which the
# enable from tri_ready pays for. One more buffer on each copy's clock moves
# its registers to the mean and gives the enable that much more time.
set index 0
foreach gate [get_cells u_queue.g_entry*.u_gate.u_icg*] {
  insert_buffer -buffer_cell $gate_clock_buffer -load_pins [get_pins -of_objects $gate -filter "name == CLK"] \
    -buffer_name queue_gate_clock$index -net_name queue_gate_clock$index
  incr index
}
puts "clock: $index queue gates behind one more buffer"
