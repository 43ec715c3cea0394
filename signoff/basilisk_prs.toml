include = "signoff/basilisk_prs.limits.toml"
design = "design.json"

# The flat block has about 100,000 instances after routing.
patience = 4

[files]
synth = "build/flow/results/asap7/basilisk_prs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/basilisk_prs/base/6_final.odb"
gds = "build/flow/results/asap7/basilisk_prs/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/basilisk_prs.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/basilisk_prs.sdc"]
vars = { SDC_MODE = "shift" }

# PORT BUDGETS
# The functional interfaces keep their func budgets in shift, where both clocks run at 10 ns.
[[timing.port]]
name = "bp_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "tl_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The tester's side of the scan ports is not specified, so they get half the func core period in both modes.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.46875]
output_ns = [0.0, 0.46875]

# MACROS
# Both have a typical view only. The SDC derates their delays by 10%.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every write burst is of full 32-byte beats and starts on a beat, so the five low address bits are zero (Basilisk-PRS interface, AXI bursts)"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "write bursts are at most 4 beats, so awlen is at most 3 (Basilisk-PRS interface, AXI bursts)"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "OKAY and EXOKAY are both success; bit 1 alone tells SLVERR and DECERR from them (Basilisk-PRS interface, AXI manager)"

# CROSSINGS
# Mode shift only shifts the scan chains and is not searched for crossings, so
# the resets need no entry of their own there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs/cfg_req", "u_apb_regs/cfg_ack", "u_apb_regs/status_req", "u_apb_regs/status_ack"]
reason = "request and acknowledge of the four-phase configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs/cfg_hold_*", "u_apb_regs/status_hold_*"]
reason = "configuration and status words, held while the request is up and taken on the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# POWER
[power]
workload = "test=workload"
