set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# The flow's own script runs unchanged, with the inner stages for eqcheck added to its
# synthesize call. They do not change the netlist, so it must equal the flow's.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]
