[[mode]]
name = "func"
sdc = ["flow/sdc/tropea_sam.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tropea_sam.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are stitched after global placement onto scan_in[4] and scan_out[4] (clk) and scan_in[5] and scan_out[5] (pclk), which the RTL ties off; the partitions' chains are wired in the RTL, through the lower and then the upper instance of each pair"

# PORT BUDGETS
# Scan ports carry no data in func and take the pixel budget of their clock domain.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "sam_partition"
lef = "$partition/sam_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/sam_partition_slow.lib", typical = "$partition/sam_partition_typ.lib", fast = "$partition/sam_partition_fast.lib" }

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_rdata[31]"]
reason = "no register of the interface specification (APB registers) has a field in bit 31, and the product code in ID[31:8] has bit 31 at 0 in every revision"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "accesses are decoded from apb_addr[15:2], and no writable register has a field in bits 31 and 30 of apb_wdata (interface specification, APB registers)"

[[retimed]]
registers = ["u_core.u_labeler.left_label"]
reason = "synthesis adds one register without a name (_25541_ in the netlists), fed from the labeler's state, which the left label's load enable uses; the gate-level runs from random and all-ones starts cover the labeler"

# CROSSINGS
# clk and pclk are asynchronous. The interface specification (APB registers, Resets) defines the
# handshake and the flags.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_enable", "u_apb.req", "u_core.u_core_regs.core_framing", "u_core.u_core_regs.core_idle", "u_core.u_core_regs.core_overflow", "u_core_port.ack"]
reason = "single-bit request, acknowledge, enable and status levels, each held until the other side has seen it through two flip-flops; the idle level stays 0 out of a core reset until the enable synchronizer has sampled CTRL.enable, so it rises only for an idle state that lasts (interface specification, APB registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset_flag.stage1", "u_core_reset_flag.stage2", "u_ports_reset_flag.stage1", "u_ports_reset_flag.stage2"]
modes = ["func"]
reason = "the core reset's synchronizer, the core-in-reset flag in the pclk domain and the flag that holds the handshake outputs low, each set by rst_n at once or on a clk edge and cleared two edges after it rises"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset_flag.stage1", "u_apb_reset_flag.stage2"]
modes = ["func"]
reason = "the APB reset's synchronizer and the APB-in-reset flag in the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr"]
reason = "the request's write flag, data and address are held from before the request rises until the acknowledge returns, and the core takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_port.ack_error", "u_core_port.ack_rdata"]
reason = "the acknowledge's error flag and read data are held from before the acknowledge rises until the request falls, and the APB side takes them on its synchronized acknowledge"
