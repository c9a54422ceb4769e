# Flow synthesis with stages for eqcheck
#   gatesyn tools/equiv/synth_stages.tcl STAGES THREADS OUTPUT_FOLDER SDC FILE...

set stages [lindex $argv 0]
set threads [lindex $argv 1]
set argv [lrange $argv 2 end]

# Run the flow's own script, adding -stages to synthesize and pinning the thread count.
# The stages do not change the netlist, so it matches the flow's byte for byte.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages
}
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count $::threads
}
source tools/synth.tcl
