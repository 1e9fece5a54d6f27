include = "signoff/tbd_integrator.limits.toml"
design = "design.json"
name = "tbd_integrator-$power_case"
patience = 4
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the shift IR case: -D power_case=shift -D power_workload=test=scan_load
[vars]
power_case = "func"
power_workload = "test=workload"

# Each workload prints its window: the run workload from its first video data beat, once
# the refill has primed the ring buffer, to its last; the run scan_load over its second
# load of random bits into all sixteen chains, test_mode and scan_en high throughout.
[power]
workload = "$power_workload"
mode = "$power_case"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# clocks, resets and test controls, and the interfaces outside their own modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10


[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "board resets, each sampled by the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset ports drive the reset nets directly, past the synchronizers, and the tester holds them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow; in the RTL scan_out is tied low and scan_in is unread"

[[allow]]
what = "unread_input"
names = ["video_tlast", "refill_tlast", "s_axil_awprot", "s_axil_arprot"]
reason = "framing is by tuser and a 512-beat count, and the register file has no protection levels"

[[allow]]
what = "unread_input"
names = ["video_tdata"]
reason = "the likelihood table is indexed by the top five amplitude bits, so bits 2 to 0 of each data byte feed nothing outside the header fields"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, addressed by bits 11 to 2; the byte offset within a word is not decoded"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where a group-3 chain passes from the register tree to the core tree; it is open while the launching clock is low"
