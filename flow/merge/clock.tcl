# token macro off the tree while it is built
set macro_clocks [detach_macro_clocks {wclk rclk}]

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew
attach_macro_clocks $macro_clocks $macro_clock_buffer
