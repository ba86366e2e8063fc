# sb_bank implementation margins
# The flow reads this file after the functional constraints, in one file
# that its setup writes into the build folder. Sign-off reads only the
# functional constraints, so each margin here tightens the flow alone.

# Chain inputs 30 ps later than their budget
# The feedthrough from each chain input to its output has 150 ps. Place,
# route and the ECO see 120 ps, so the feedthrough keeps 30 ps in hand
# for the routed wires: run r16 routed it at 122 ps.
set_input_delay {*}$core -max 100 $chain_inputs

# Limit every net to 24 loads
# The tap registers' lane-match select reached 145 loads in one strip of
# three rows under the north pins, where its routed wire came to 3.4 times
# the placement's estimate and its far slew to 534 ps in trial r19. Every
# repair then builds the net as a tree of buffers with short branches.
set_max_fanout 24 [current_design]
