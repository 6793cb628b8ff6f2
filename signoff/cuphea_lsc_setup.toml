patience = 3

# The tester drives clk and hclk in phase during shift.
related_clocks = [["scan_clk", "scan_hclk"]]

[[mode]]
name = "func"
sdc = ["constraints/cuphea_lsc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cuphea_lsc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cuphea_lsc/bist.sdc"]

# the layout's copy of the table abstract, with room in front of the pins
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lef = "build/cuphea_lsc/macros/fakeregfile_128x64.lef"

[[macro]]
name = "lsc_tile"
lef = "build/lsc_tile/views/lsc_tile.lef"
gds = "build/lsc_tile/final/lsc_tile.gds"
lib = { slow = "build/lsc_tile/views/lsc_tile_slow.lib", fast = "build/lsc_tile/views/lsc_tile_fast.lib", typical = "build/lsc_tile/views/lsc_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# the project's own port budgets: the AHB reset keeps the AHB budget, scan
# shifts at 5 ns with 1 ns each way, and every port's driver and load
[[timing.port]]
name = "hresetn"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# a stuck cell in every table, which the BIST runs must report
[[fault]]
patch = "tests/faults/table_stuck_bit.patch"
fails = "bench"

# clock-domain crossings, as the specification's section Clocks gives them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "the core reset input is asynchronous and passes a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
to = ["u_control.u_ahb_regs.u_core_reset_sync.stage1"]
reason = "the fabric side learns the core's reset state through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_regs.u_cfg_tx.req", "u_control.u_ahb_regs.u_cmd_tx.req",
        "u_control.u_core_regs.u_cfg_rx.ack", "u_control.u_core_regs.u_cmd_rx.ack"]
reason = "four-phase request and acknowledge of the register and command handshakes between hclk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_tap.request"]
reason = "the TAP's BIST request, a level held until the TAP is reset, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bist_ctrl.bist_active", "u_control.u_bist_ctrl.done",
        "u_control.u_bist_ctrl.fail", "u_control.u_bist_ctrl.result"]
reason = "BIST status into the TCK domain; the bits are steady from done until the next start, and the TAP reads them after done"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_regs.cfg_data", "u_control.u_ahb_regs.cmd_mask",
        "u_control.u_ahb_regs.cmd_reg", "u_control.u_ahb_regs.cmd_write"]
reason = "held by the fabric side from request to acknowledge; the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_regs.snapshot"]
to = ["u_control.u_ahb_regs.ahb_hrdata"]
reason = "held by the core side after a read command; the fabric side takes it on the synchronized acknowledge"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the top's scan chains, one at each change of clock branch and one at the end of each chain"

[[allow]]
what = "constant_output"
names = ["l1_req_id[9]", "l1_req_id[19]"]
reason = "the request ID is {tile[2:0], entry[6:0]}, and SM 0 is fed by tiles 0 to 3 and SM 1 by tiles 4 to 7, so the top tile bit is 0 on port 0 and 1 on port 1 (the interface manual, section Ports)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*"]
reason = "every AHB access is taken as a 32-bit word access (the interface manual, section AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells a transfer (NONSEQ or SEQ) from IDLE or BUSY; the slave inserts no wait for BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
         "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 7: CTRL holds tile_enable in bits 7 to 0, and BIST_CTRL, STATUS and the counters take only bits 7 to 0 or the write itself"
