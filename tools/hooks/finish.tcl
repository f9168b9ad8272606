# Final checks of the router's own

# Count the router's violations on the filled layout
detailed_route -check_only -output_drc $::reports/9_final_drc.rpt
set channel [open $::reports/9_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "flow: $violations router violations on the filled layout, report in $::reports/9_final_drc.rpt"

# Trace every net for opens and loops
puts "flow: [check_wiring] wiring faults"

# Estimate the static drop of each rail fed at the bank's pins
# Activity is the default one, so the figure checks the grid; sign-off gives the drop at its workload.
if {$::grid_fed_at_pins} {
  foreach {net voltage} {VDD 0.63 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner ss
    with_output_to_variable text {analyze_power_grid -net $net -corner ss -fed_at_ports}
    regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop
    puts [format "flow: %s drop %.2f%% at SS, default activity" $net $drop]
  }
}
