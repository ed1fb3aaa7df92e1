# METAL-ONLY CHANGES
# Run on the routed database: every change connects free spares only, so the inventory comes first
source $flow_dir/common/spare_inventory.tcl

# RFC 8021 CUT AND FRAGMENT HEADER FLAG
# Both registers load while the comparisons are registered and the flags are not yet. A datagram
# that is no fragment is cut once it no longer fits with 20 bytes added, a fragment once it no
# longer fits with 28, and only a fragment or a cut datagram carries a fragment header.
foreach signal {df frag_in gt20 gt28 compare_valid flags_valid cut flag} {
  eco_register $signal u_egress.u_prepare.$signal
}

# A trailing 1 asks for the complement on the spare's output where a spare nearby gives it. A0's
# registers give complements (QN), and the choice keeps inverters out of the mux inputs.
eco_gate load {compare_valid flags_valid} {$compare_valid && !$flags_valid}
eco_gate over {frag_in gt20 gt28} {$frag_in ? $gt28 : $gt20}
eco_gate cut_value {df over} {!$df && $over} 1
eco_gate flag_value {frag_in cut_value} {$frag_in || $cut_value} 1
eco_next_state u_egress.u_prepare.cut {load cut_value cut} {$load ? $cut_value : $cut}
eco_next_state u_egress.u_prepare.flag {load flag_value flag} {$load ? $flag_value : $flag}
