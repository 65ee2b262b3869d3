# pulse_sequencer ECO switch

# Repair in the ECO stage is off. In run F the routed design had no slew
# miss, and the flow's extraction read setup +2.9 ps at SS and hold -2.6 ps
# at FF on one endpoint, where sign-off has read hold 6.7 ps better than the
# flow (run E). The ECO repaired that hold miss, routed every net again and
# left setup at -1.2 ps, because the new wires differ from the estimate that
# its repair worked on. With repair off the stage reports the misses on the
# extracted design and passes the routed database through unchanged. Set it
# to 1 to repair; the stage then writes its database before it extracts,
# since extraction drops the router's patches.
export ECO_REPAIR = 0
