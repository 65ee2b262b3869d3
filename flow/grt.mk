# pulse_sequencer global routing repair margins

# Repair after global routing aims above zero, because extraction of the
# routed design of run C read setup 12.6 ps worse than the global-route
# estimate (+1.5 to -11.1 ps at SS) and hold 28 ps worse (+15 to -12.9 ps at
# FF, on scan-in pins beside their clock's leaf).
GRT_SETUP_MARGIN = 20
GRT_HOLD_MARGIN  = 30
