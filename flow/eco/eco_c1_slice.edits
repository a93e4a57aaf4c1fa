# Revision c1 of the slice on revision c's routed layout: every connection that the ECO makes
# (flow/eco/eco_c1.tcl). One edit a line, PIN NET: the pin leaves its net and joins NET; a NET that
# does not exist yet is created (it starts with c1_).
#
# Revision b's flag multiplies, for each pack channel, the forced-code term
# S = !(stage_force & stage_select[0] & stage_select[1]) (an OR3x1 of the three QN outputs) and the
# rounding term X = stage_force | !round_past, in the AND5x1 cells u_pack/_11777_ (slot 0) and
# u_pack/_11785_ (slot 1), which out_load and, for slot 1, stage_keep then gate. Revision c1 sets the
# flag for every forced code: the channel's term becomes !stage_force & !round_past, which is X
# multiplied by !stage_force. Since !stage_force implies S, the AND5 input that carries S takes
# !stage_force in its place. The OR3 outputs keep their other loads; !stage_force comes from a spare
# inverting gate beside the channel, fed by the channel's existing inverter of the register's QN
# (the positive stage_force, u_pack/_0xxxx_ below), so that no register output gains a load.
# Slot 0's channels 2 and 3 share one NOR2 (!f2 & !f3); channel 3's S then stays on its input,
# since !stage_force of channel 3 implies it.
#
# Spare groups by the pack's channels: 18 (x 50 um) by channel 0 of both slots, 19 (x 86 um) by
# channel 1, 13 (x 121 um) by channels 2 and 3. Inputs that the edits do not name stay on their
# group's tie-low net, so that a NOR2 or AOI21 acts as an inverter of its one connected input.

# Slot 0, channel 0: spare_18_invx1 = !f00
spare_18_invx1/A u_pack/_02153_
spare_18_invx1/Y u_pack/c1_finite_0_0
u_pack/_11777_/A u_pack/c1_finite_0_0
# Slot 0, channel 1: spare_19_invx1 = !f01
spare_19_invx1/A u_pack/_03971_
spare_19_invx1/Y u_pack/c1_finite_0_1
u_pack/_11777_/D u_pack/c1_finite_0_1
# Slot 0, channels 2 and 3: spare_13_nor2x1 = !f02 & !f03
spare_13_nor2x1/A u_pack/_03531_
spare_13_nor2x1/B u_pack/_02671_
spare_13_nor2x1/Y u_pack/c1_finite_0_23
u_pack/_11777_/C u_pack/c1_finite_0_23
# Slot 1, channel 0: spare_18_nor2x1 (B tied low) = !f10
spare_18_nor2x1/A u_pack/_05170_
spare_18_nor2x1/Y u_pack/c1_finite_1_0
u_pack/_11785_/D u_pack/c1_finite_1_0
# Slot 1, channel 1: spare_19_nor2x1 (B tied low) = !f11
spare_19_nor2x1/A u_pack/_04820_
spare_19_nor2x1/Y u_pack/c1_finite_1_1
u_pack/_11785_/C u_pack/c1_finite_1_1
# Slot 1, channel 2: spare_13_invx1 = !f12
spare_13_invx1/A u_pack/_04429_
spare_13_invx1/Y u_pack/c1_finite_1_2
u_pack/_11785_/B u_pack/c1_finite_1_2
# Slot 1, channel 3: spare_13_aoi21x1 (A1, A2 tied low) = !f13
spare_13_aoi21x1/B u_pack/_04358_
spare_13_aoi21x1/Y u_pack/c1_finite_1_3
u_pack/_11785_/A u_pack/c1_finite_1_3
