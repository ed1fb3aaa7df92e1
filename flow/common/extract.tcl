# Extraction of a routed DEF by the open extractor, for the flow's timing on the wires that
# sign-off extracts. Environment: PLATFORM_DIR, EXTRACT_LEFS, EXTRACT_DEF and EXTRACT_SPEF.
set platform $::env(PLATFORM_DIR)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance per cut, from the platform's values for estimates (kilo-ohms there)
set values [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $values] \n] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $values
if {$vias == 0} { error "extract: no via resistance in $platform/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
