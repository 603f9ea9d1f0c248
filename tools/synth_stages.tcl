# the flow's synthesis, with the inner stages written to SYNTH_STAGES for the
# equivalence checker; the netlist stays as the flow builds it
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize -stages $::env(SYNTH_STAGES) {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
