# METAL-ONLY ECO
# The change comes as a patch of flop, gate and rewire lines (flow/eco.tcl reads it).
ECO_PATCH ?= eco/flywheel.eco
# Spare groups whose centroid lies within this Manhattan distance of a frame synchronizer cell
# are open to the patch. The plan's budget puts the front end's core groups within about
# 265 um of any cell there.
export ECO_GROUP_REACH = 265
# A register input that the change joins to a net gets a delay cell of the taken groups when
# its hold slack at either corner, with the router's extraction, is below this margin (ns).
# The constraints already carry 50 ps of hold uncertainty, and 30 ps covers the difference
# between the router's extraction and sign-off's on these short nets.
export ECO_HOLD_MARGIN = 0.03
