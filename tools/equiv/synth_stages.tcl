# Synthesis with inner stages

# Run the flow's own synthesis script, with every build writing its stages
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(EQUIV_STAGES)
}
source $::env(EQUIV_SYNTH_SCRIPT)
