# CLOCK TREE SETTINGS
# The core clock trunk runs down the middle of the die and taps each partition's clock pin in
# the channel beside it; the tree builder balances it to the insertion delays of the partitions'
# timing views. The APB clock stays in the top strip.
set clock_wire_layer M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_max_skew 20
set clock_cluster_diameter 60
# Spare flops in the side strips and the south margin lie far from every register of the top:
# beyond 40 um they keep a leaf of their own (see the spare flops in the common clock tree script)
set spare_leaf_reach 40.0

source $flow_dir/common/clock_tree.tcl
