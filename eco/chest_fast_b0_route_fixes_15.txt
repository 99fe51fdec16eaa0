# fixes of the 160 MHz grade's B0 of release 1.5, for what the patch and its held route alone left
# a short on Metal3 at (670.6, 1079.8) um between the new nets from lane 1's site to A0's chain buffers
# max_length19296 and max_length21202, which stand one above the other: the free Metal3 track between them is the only
# one left, so the short held nets of A0 on the tracks beside it are routed again
reroute net20502
reroute _016930_
reroute net16807
# net16807, routed again, then met the sample capture's bit 45 on Metal2 at (656.6, 1084.0) um, which goes too
reroute u_sample_in.cap_data\[45\]
# the held route takes lane 1's floor nets into A0's chain buffers of the crossbar write data round u_ram4 by the east,
# about 1,800 um for spans of 300 to 510 um, because A0 fills the vertical tracks of the channel beside u_ram3. A spare
# buffer beside each weak driver takes the loads beyond 100 um, since the few free tracks go to a different net in every
# route.
repeat eco_b0_net_015817
repeat eco_b0_patch_net_12
repeat eco_b0_patch_net_13
repeat eco_b0_patch_net_15
repeat eco_b0_patch_net_16
repeat eco_b0_patch_net_24
repeat eco_b0_patch_net_25
# A0's crossbar write-data net19160 (1,772 um) runs beside a lane 0 floor net that the held route sends round, and
# sign-off read 302 fF on it against the limit of 300; no spare buffer stands near its driver, so it is routed again
reroute net19160
