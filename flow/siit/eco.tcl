# METAL-ONLY CHANGES
# Stepping B0 changes no logic of the top: its B0 layout is A0's with the B0 partitions' GDS, so
# the stage has nothing to connect here
error "the top takes no metal-only change in stepping B0"
