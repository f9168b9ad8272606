# Wire estimates of the router's own

# Foretell extraction from the platform's rules
# Estimates then follow the layers that long wires will take, in place of the one mean value of
# setRC.tcl, which prices a spine leg on M6 at three times its resistance.
set_extraction_rules_file $::platform/rcx_patterns.rules
