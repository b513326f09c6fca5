# Nets that the functional patch takes in place of the net of the same function that it would choose first
# (eco/patch_netlist.py --prefer): NET PREFERRED_NET, both of release 1.0's final database. The patcher checks that
# each preferred net carries the same function, and fails on a line that it never uses.
#
# The mclk reset for the switch flip-flops' reset gates. The patcher's first choice is the reset synchronizer's
# output itself, the root of the reset buffer tree, 55.7 um from TRACE_ENABLE's flip-flop, on the packer clock
# gates' reset path (68.7 ps of setup slack at SS in 1.0). With the three new gates on it, that path came out at
# -12.5 ps at SS after the ECO's route (run eco-3, runs/eco_1_1_route.rst). net5394 is the tree's branch driven by
# place5395, 1.2 um from TRACE_ENABLE's flip-flop, with 295.2 ps of setup slack at SS in 1.0.
event_queue.reset net5394
