# M2 and M3 carry the cell pins and most of the wiring while M4 to M7 stay
# under a fifth full, so the lower layers keep more of their tracks free
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.20

# the global-route stage repairs hold to 8 ps, the tree stage to 5. In rel-01
# the routed block read 0.1 to 2.5 ps of hold at FF on a dozen scan shift
# paths that this stage had left at 5; on rel-01's tree-stage database a
# margin of 8 here took 1,993 hold buffers against 509, and left every hold
# endpoint at +0.96 ps or more in a single-corner check at FF (with 5: seven
# misses, down to -3.3 ps),
# for 8 ps less setup on the worst core_clk path, which rel-01 routed at
# +15.7 ps
set ::env(HOLD_SLACK_MARGIN) 8

# clock leaves whose register pins would break sign-off's clock slew bound
# are split before the stage routes and repairs
source [file join [file dirname [info script]] clock_leaf_slew.tcl]
