# Parasitics: extracted where given, else estimated from placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "parasitics: reading $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
} else {
    puts "parasitics: estimated from placement with $::env(CHECK_RC)"
    source $::env(CHECK_RC)
    estimate_parasitics -placement
}
