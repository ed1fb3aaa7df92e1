# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS
if {$level_kind eq "partition"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

if {$level_kind eq "partition"} {
  # PARTITION STRAPS
  # M6 straps are the partition's supply pins, where the top's M7 straps land
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM GRID
  # The core grid's M5 straps cross each SRAM and take its M4 supply pins
  define_pdn_grid -name sram -macro -cells $macro_masters -orient {R0 MX MY R180} \
    -halo [list $pin_channel $macro_halo $pin_channel $macro_halo] -voltage_domains CORE
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # TOP STRAPS AND MESH
  # M7 straps run north to south over the partitions. M8 and M9 carry power alone, so their
  # straps stand as close as the kit's wide-metal spacing (1.0 um) allows: 1.7 um of each rail in
  # every 5.4 um. At 1.6 um in every 10.8 um the mesh dropped 12 mV (VDD) and 21 mV (VSS)
  # between bumps 50 um apart (run r12). The cut pitches keep the via arrays of M6 to M7 (also
  # within the rails' stacks up to M7) and of M8 to M9 within the kit's spacing rules.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.35
  add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.35
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # PARTITION GRID
  define_pdn_grid -name partitions -macro -cells $block_masters -orient {R0 MX MY R180} \
    -halo [list $pin_channel $macro_halo $pin_channel $macro_halo] -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
