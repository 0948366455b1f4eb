# Router commands beyond OpenROAD's, for the final stage

# Repair setup, hold, slew and load on extracted wires, and route the touched nets again
# The share of the period kept for fill goes, ten times over, on the wire capacitance of the nets near the target.
# Every round that gains is kept. On layout r24 the third round was undone for too little gain while the fill's share
# was still missed, and a correlator flip-flop kept a 2.5 mm detour round an SRAM strip, which the fill slowed by
# 0.16 ns at sign-off. -all_gains also shortens such late nets at the end of a narrow miss.
proc repair_routed {margin rules wire_share} {
    repair_routed_timing -rounds 4 -all_gains -setup_margin $margin -hold_margin $margin -fill_share $wire_share \
        -design_args {-cap_margin 15 -slew_margin 15} -extract_args [list -ext_model_file $rules]
}

# Mend the router's markers on signal wires, and give how many are left
proc mend_route_markers {} {
    return [finish_route]
}
