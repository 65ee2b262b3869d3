# pulse_sequencer ECO switch

# Repair in the ECO stage is off until its route has been checked again. Run
# E's ECO wrote its database after extracting the new wires, and extraction
# drops the router's patches: sign-off then found 28,503 M2 minimum-area and
# 28,014 V1 enclosure errors that the router had not left. eco.tcl now writes
# the database before it extracts, which no run has checked yet. With repair
# off the stage reports the misses on the extracted design and passes the
# routed database through unchanged.
export ECO_REPAIR = 0
