# STAGES FOR THE EQUIVALENCE CHECK
# Runs the team's synthesis script unchanged, with the inner stages written as hints.
# The stages do not change the netlist, which is compared byte for byte with the flow's own.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
