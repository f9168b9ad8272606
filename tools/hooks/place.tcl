# Placement settings of the router's own

# Price period against area
# The engine's cells fill a few percent of its free rows, so area is cheap there: the tool's
# advice (RSZ-9933) for such a die is 10 to 30.
if {$::level eq "rob_engine"} {
  set_opt_config -area_per_period 20
}
