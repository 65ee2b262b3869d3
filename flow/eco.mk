# pulse_sequencer ECO switch

# Repair in the ECO stage is on. The stage writes its database before it
# extracts the new wires, because extraction drops the router's patches: run
# E's ECO wrote after extracting and sign-off then found 28,503 M2
# minimum-area and 28,014 V1 enclosure errors that the router had not left.
# Set it to 0 to report the misses on the extracted design and pass the
# routed database through unchanged.
export ECO_REPAIR = 1
