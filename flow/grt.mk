# pulse_sequencer global routing repair margins

# Setup repair after global routing aims 20 ps above zero, because
# extraction of the routed design of run C read setup 12.6 ps worse than the
# global-route estimate (+1.5 to -11.1 ps at SS).
GRT_SETUP_MARGIN = 20

# Hold stays at the tree's 15 ps. At 30 ps, 12,362 endpoints (mostly scan-in
# pins) fell short, and repair had placed 3,300 buffers in 25 minutes with the
# worst endpoint still at 17.5 ps. The few hold misses that extraction finds
# are left to the ECO.
GRT_HOLD_MARGIN  = 15
