[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fe_rst_n"]
reason = "asynchronous resets, released through u_core_reset and u_fe_reset"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fe_rst_n"]
reason = "test_mode bypasses the reset synchronizers and the tester holds the resets during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray"]
stages = 3
reason = "Gray write pointer of the sample FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray"]
stages = 3
reason = "Gray read pointer of the sample FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_in.drop_gray"]
stages = 3
reason = "dropped-sample count in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle"]
stages = 3
reason = "register request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_toggle"]
stages = 3
reason = "register acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage[1]"]
reason = "core reset seen in hclk and clk_fe, two stages so that it arrives before the toggle and pointer it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_reset.stage[1]"]
reason = "front-end reset seen by the FIFO read side, ahead of the write pointer it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ahb_alive"]
reason = "hresetn seen by the core side, ahead of the request toggle it clears"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "held from the request toggle to the acknowledge; the core side loads them when its synchronizer shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
reason = "held from the acknowledge toggle to the next request; the AHB side loads them when its synchronizer shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word*.data"]
reason = "FIFO words selected by the read pointer once the synchronized write pointer shows them"

[[inserted]]
hold = { scan_en = 0, "clockgate*/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, and the scan swap ties the test enable of the clock gates that synthesis infers (clockgate*) to test_mode, which opens them in shift and capture"

[[coverage.exclude]]
module = "chest_gain"
text = ["else if (sum[33:28] != 6'd0)"]
reason = "s stays below 2^27 from any input: R << 5 is below 2^21 and each of the three t is at most 2^24, so the clamp at 2^28 - 1 is never taken"

[[coverage.exclude]]
module = "chest_gain"
text = ["if (!tm_req || tm_gnt) begin"]
reason = "the tap memory refuses the gain unit only during a midamble write, and a tap update never meets a midamble load, since mid_ready is low from the 48th beat until the slot's last update has ended"

[[coverage.exclude]]
module = "chest_seq"
text = ["default: state_next = INIT_START;"]
reason = "no input leads to the three unused state codes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "only word transfers are served, so the byte address is not read; burst type and protection are not used; htrans[1] alone tells a transfer from IDLE and BUSY"
