# fixes of the 160 MHz grade's B0 of release 1.5, for what the patch and its held route alone left
# a short on Metal3 at (670.6, 1079.8) um between the new nets from lane 1's site to A0's chain buffers
# max_length19296 and max_length21202, which stand one above the other: the free Metal3 track between them is the only
# one left, so the short held nets of A0 on the tracks beside it are routed again
reroute net20502
reroute _016930_
reroute net16807
# net16807, routed again, then met the sample capture's bit 45 on Metal2 at (656.6, 1084.0) um, which goes too
reroute u_sample_in.cap_data\[45\]
