include = "signoff/tumaco_lin.limits.toml"
design = "designs/tumaco_lin.json"

[files]
synth = "build/top/synth/tumaco_lin.v"
def = "build/top/eco/final.def"
gds = "build/top/eco/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "tumaco_lane"
lef = "build/lane/abstract/tumaco_lane.lef"
gds = "build/lane/final/final.gds"
lib = { slow = "build/lane/abstract/tumaco_lane_slow.lib", typical = "build/lane/abstract/tumaco_lane_typical.lib", fast = "build/lane/abstract/tumaco_lane_fast.lib" }

[[mutants.keep]]
module = "clock_divider"
reason = "the divided edge must fall in the same time step as its ck_adc edge, as the balanced tree makes it in silicon; the register is written for that, and a mutant inside would test the simulator's event order rather than the design"

[[mode]]
name = "func"
sdc = ["constraints/tumaco_lin_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tumaco_lin_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094118]
output_ns = [0.0, 0.094118]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floor plan and stitches the chains after global placement"

# spare cells, placed for a later metal-only change
[[inserted]]
hold = { "spare_*_register_0/SE" = 0 }
ports = []
stage = "layout"
reason = "the layout flow places spare cell groups after the scan stitch; every spare input is on its group's tie cell, so the spare registers' scan enables are already low, and every spare output is open, so the spares add no function"

# clock-domain crossings between hclk and the ck_adc family
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.handshake_clear", "u_ahb_slave.request", "u_ahb_slave.soft_reset_request", "u_ahb_slave.port_active", "u_clock_reset.port_release", "u_register_bank.acknowledge"]
reason = "the request and acknowledge of the bus handshake, the soft-reset request, the handshake clear, the port release that the datapath-ready flag follows and the port's stopped report back to the reset sequencer each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_rst_sync.u_sync.first_stage"]
reason = "the ck_adc family's reset pin enters through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_slave.u_reset_sync.u_sync.first_stage"]
reason = "the bus reset pin enters through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_size", "u_ahb_slave.address_q", "u_ahb_slave.request_data", "u_ahb_slave.write_q"]
reason = "the request's address, size, data and direction are held from the request until its acknowledge, and the ck_d4 side reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.response_error", "u_register_bank.response_data"]
reason = "the response is held from the acknowledge until the next request, and the hclk side reads it only after its synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "the AHB-Lite slave gives every beat its own address phase, so burst type and protection carry nothing that it needs, and it takes a transfer on htrans[1] alone, answering BUSY as IDLE and SEQ as NONSEQ"

# Views that integration reads, committed from make handoff-views
[[rebuilt]]
committed = "views/tumaco_lin.lef"
built = "build/handoff/lef/tumaco_lin.lef"

[[rebuilt]]
committed = "views/tumaco_lin_*.lib"
built = "build/handoff/lib/tumaco_lin_*.lib"

[[rebuilt]]
committed = "views/tumaco_lin_*.sdc"
built = "build/handoff/sdc/tumaco_lin_*.sdc"
