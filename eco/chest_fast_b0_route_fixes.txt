# fixes of the 160 MHz grade's B0 for what the patch and its held route alone left
# the lane 1 gate that combines the crossbar's write select for covariance SRAM 1 (_006699_, about 1.0 ns of setup
# slack on the fast A0) with a floored write data bit stands beside the select's driver: at the lane's site the
# select ran 450 um there and back (-0.97 ns); the same for its neighbours moved the worst path elsewhere
beside eco_b0_spare_166 _006699_
# long nets from the lanes' sites to NAND gates of the crossbar site beside covariance SRAMs 2 and 3, over the antenna
# limit: a spare diode at the farthest load of each
diode eco_b0_repeat_53
diode eco_b0_repeat_54
diode eco_b0_repeat_60
diode eco_b0_repeat_68
# a short on Metal3 at (673.3, 1113.7) um between the two new nets into the A0 buffers max_length19516 and
# max_length19518, which stand side by side: the nets of A0 with Metal2 or Metal3 within a few um are routed again,
# but for the lanes' multiplier operands, whose paths have no slack to spare, and net4715, whose driver then had
# 325 fF against the 300 fF limit
reroute _017687_
reroute _024950_
reroute _031102_
reroute u_core.u_covmem.u_ram5.a_rdata\[8\]
reroute u_core.u_samplebuf.read_pending\[0\]
reroute net4275
reroute net7271
reroute net7611
reroute net12148
