# Repair on the routed layout (Makefile, eco stage)
#
# Rounds of extraction, repair and reroute. Repair sees only an estimate
# of the wire on the nets it creates, so each later round reads them once
# they are routed. Run r26 left setup -0.404 ns after two rounds, with the
# third round's repair estimate at +0.059 ns.
# Run r29 read hold -0.007 ns after three, the third having split clock
# nets; the last round now leaves the clock nets as they are.
ECO_ROUNDS = 4
# Clock buffers whose net reads more slew than this at the slow corner,
# extracted, get the next size up (sign-off's limit is 150 ps at typical)
ECO_CLOCK_SLEW_NS = 0.25
# Inputs held constant in every mode, which need no buffer at their pin.
# There are none, since shift leaves scan_en and scan_mode free.
ECO_CONSTANT_INPUTS =
# Antenna rounds after each detailed route, each stopping once the check
# is clean (the route stage has two: three nets were left in run r25)
ECO_ANTENNA_ROUNDS = 4
# Which nets each round routes again: "changed" (those whose cells the
# repair changed, moved or added) or "all"
ECO_REROUTE = changed
# Weak drivers (size 1 or 2) of more than this much extracted wire, in fF,
# on the worst path to each of up to ECO_PATH_COUNT endpoints per group
# within ECO_PATH_SLACK_NS of failing at the slow corner, get a buffer
ECO_PATH_WIRE_FF = 40
ECO_PATH_COUNT = 100
ECO_PATH_SLACK_NS = 0.15
# A clock net over ECO_CLOCK_SLEW_NS whose driver is already the strongest
# clock buffer: each group of its loads with one more than this far from
# the driver (um, Manhattan) gets a buffer of its own
ECO_CLOCK_SPLIT_UM = 300
