# METAL-ONLY ECO
# The change comes as a patch of flop, gate and rewire lines (flow/eco.tcl reads it), named
# on the command line: make eco ECO_PATCH=FILE.
ECO_PATCH ?=
ECO_CLOCK_OF ?=
# The instance pattern of the unit that the change touches.
export ECO_UNIT ?= u_demod.u_frame_sync.*
# Spare groups whose centroid lies within this Manhattan distance of a cell of the patch's
# unit are open to it. The plan's budget puts every logic cell within about 265 um of a group.
export ECO_GROUP_REACH = 265
# A register input that the change joins to a net gets a delay cell of the taken groups when
# its hold slack at either corner, with the router's extraction, is below this margin (ns).
# The constraints already carry 50 ps of hold uncertainty, and 30 ps covers the difference
# between the router's extraction and sign-off's on these short nets.
export ECO_HOLD_MARGIN = 0.03
