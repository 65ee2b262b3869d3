# pulse_sequencer ECO switch

# Repair in the ECO stage is off. In run E the ECO's own detailed route, in
# the same session as the repair, left 120,747 V1 vias stacked under V2 with
# no M2 wire between them, against none in the flow's route stage, and
# sign-off's DRC found 28,014 V1 enclosure and 2,406 corner spacing errors.
# With repair off the stage reports the misses on the extracted design and
# passes it through.
export ECO_REPAIR = 0
