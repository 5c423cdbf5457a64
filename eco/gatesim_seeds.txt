# Bench seeds for the routed netlists with ECO 2
# The release's list, and the new run on the ECO's own logic.

parameters 1-32 38 48 102 114 122
resets 1-8 38
symbol_range 1-8
