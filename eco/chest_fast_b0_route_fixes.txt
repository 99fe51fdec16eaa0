# release 1.4 only: these fixes belong to the layout fast_2, at commit 9a57ebb; the fast B0 of release 1.5 routes without them
# fixes of the 160 MHz grade's B0 for what the patch and its held route alone left
# a long net from a lane's site over the antenna limit: a spare diode at its farthest load
diode eco_b0_isolate_2
# a spacing fault on Metal4 at (656.7, 1105.3) um between a new net and net5421, and a short on Metal3 at
# (663.7, 1102.4) um between a new net and the sample buffer's pair_data[3][44]: those two nets of A0 are routed again
reroute net5421
reroute u_core.u_samplebuf.pair_data\[3\]\[44\]
# a short on Metal3 at (673.3, 1113.7) um between the two new nets into the A0 buffers max_length19516 and
# max_length19518, which stand side by side: the nets of A0 with Metal2 or Metal3 within a few um are routed again,
# but for the lanes' multiplier operands, whose paths have no slack to spare, net4715, whose driver then had 325 fF
# against the 300 fF limit, and _024950_, a lane 1 subtraction bit whose gate then drove 322 fF and missed setup by
# 0.004 ns (sign-off run fast_b0_3); neither is needed for a clean route
reroute _017687_
reroute _031102_
reroute u_core.u_covmem.u_ram5.a_rdata\[8\]
reroute u_core.u_samplebuf.read_pending\[0\]
reroute net4275
reroute net7271
reroute net7611
reroute net12148
