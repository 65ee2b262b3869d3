# pulse_sequencer global routing repair margins

# Setup repair after global routing aims 20 ps above zero, because
# extraction of the routed design of run C read setup 12.6 ps worse than the
# global-route estimate (+1.5 to -11.1 ps at SS).
GRT_SETUP_MARGIN = 20

# Hold repair aims 17 ps above zero, 2 ps above the tree's 15 ps. At 15 ps
# the routed design of run L read +6.9 ps at FF on the flow's extraction,
# and runs Q and R, whose detailed routes differ from run L's everywhere
# after the revision pairs' join, read +5.9 ps on the same scan input
# (u_fetch.head_address[200]/SI, on a six-pin functional net), under the
# 6.0 ps that the block keeps for the chip. At 30 ps, 12,362 endpoints
# (mostly scan-in pins) fell short, and repair had placed 3,300 buffers in 25
# minutes with the worst endpoint still at 17.5 ps. At 18 ps, 3,098 fell
# short and repair stalled at 15.2 ps on a macro pin after 1,961 buffers,
# because the macro pins carry 10 ps more uncertainty in flow.sdc. The ports
# and macro pins get their extra margin there instead.
GRT_HOLD_MARGIN  = 17

# Design repair after global routing keeps slew 20% under the limit, because
# the routed design of run E read up to 16% more slew than the global-route
# estimate on the same pins (u_fetch_gate.u_icg/SE 284.2 ps estimated, 328.8 ps
# extracted, against 320 ps at SS). Placement repair has no margin, and run
# E's global-route estimate put the worst of those pins at 318.3 ps.
GRT_SLEW_MARGIN  = 20
