# CLOCK TREE SETTINGS
# Clock wires run on M5, whose resistance is far below the platform's average for clock nets
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_max_skew 20
set clock_cluster_diameter 40

source $flow_dir/common/clock_tree.tcl
