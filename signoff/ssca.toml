# Chipinge-SSCA block: implementation settings for sign-off
include = "signoff/ssca.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/ssca/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/ssca/$variant/6_final.odb"
gds = "build/flow/results/asap7/ssca/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssca_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.bridge_req", "regfile.bridge_ack", "regfile.core_ready", "g_lane[*].lane_unit.u_fifo.wr_gray", "g_lane[*].lane_unit.u_fifo.rd_gray", "g_lane[*].lane_unit.u_fifo.rd_req", "g_lane[*].lane_unit.u_fifo.wr_ack", "g_lane[*].lane_unit.u_fifo.wr_up"]
reason = "bridge request and acknowledge levels of the four-phase handshake, the core-ready level, the lane FIFO Gray pointers and the FIFO reset handshake flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx*_rst_n"]
to = ["core_reset_sync.sync_stage1", "g_lane[*].lane_unit.u_rx_reset_sync.sync_stage1"]
reason = "asynchronous reset pins enter their domain through a two-flop synchronizer without clear"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "rx*_rst_n"]
reason = "in test mode the reset synchronizers are bypassed, so the tester's reset pins reach the flops directly while clocks are stopped or held"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.bridge_write", "ahb_slave.bridge_wdata", "ahb_slave.bridge_addr"]
to = ["regfile.access_write", "regfile.access_wdata", "regfile.access_addr"]
reason = "bridge request words, held by the slave until the acknowledge returns and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["regfile.bridge_error", "regfile.bridge_rdata"]
to = ["ahb_slave.hreadyout", "ahb_slave.hresp", "ahb_slave.phase", "ahb_slave.hrdata"]
reason = "bridge answer words, held by the core side while the acknowledge is high and taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].lane_unit.u_fifo.storage"]
to = ["g_lane[*].lane_unit.u_fifo.rd_record"]
reason = "lane FIFO words, written a full rx cycle before the Gray write pointer that covers them passes its synchronizer"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves single transfers, so only htrans[1] (NONSEQ or SEQ against IDLE or BUSY) is read"
