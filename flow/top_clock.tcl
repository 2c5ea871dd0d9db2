# Top clock tree

set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -dont_use_dummy_load -sink_clustering_enable -repair_clock_nets -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L
