# The 1.25 GHz speed grade of siit: the settings of the 1.125 GHz revisions, with the changes below.
source $flow_dir/siit/setup.tcl

# PORT BUFFERS
# buffer_ports takes the smallest buffer that the level may use, which is the delay cell
# HB1xp67, since the top's hold repair may use it. On in2_tready it took 58.6 ps, and the port
# missed its 355 ps budget by 7.9 ps (run r26). The in<n>_tready outputs get an LVT BUFx4; the
# other outputs keep the delay cell, with 180 ps of setup to spare at placement (run r24).
#
# The ingress data pins needed a delay cell after their port buffer at about half the bits
# (1,213 of the top's 1,720 hold-repair cells, 8.1%, run r28): the lanes' timing views ask for
# their data 84 to 92 ps after the lane's clock pin at the fast corner, a few ps past what the
# HB1xp67 port buffer gives. Their port buffer is an HB3xp67, which had the setup to spare
# (+116 ps at placement, run r24).
set port_buffer_cells {
  {in*_tready} BUFx4_ASAP7_75t_L
  {in*_tdata in*_tkeep} HB3xp67_ASAP7_75t_L
}
