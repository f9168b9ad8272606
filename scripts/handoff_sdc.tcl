# Resolved constraints of one mode

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)
open_stage 9_final

# Read the final wires, then the constraints behind the tree
read_spef $level_dir/9_final.spef
set ::clock_tree_built 1
read_constraints

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 4 $output
puts "handoff: wrote $level $mode constraints to $output"

# Drop the library name from the driving cells
# The timer names the slow corner's library, which a session at another corner does not have.
set channel [open $output]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $output w]
puts -nonewline $channel $text
close $channel

# Refuse a written file that still leans on sign-off's helper
if {[string first /opt/signoff $text] >= 0 || [regexp -line {^\s*source\M} $text]} {
  puts "handoff: FAIL $output sources another file"
  exit 1
}
