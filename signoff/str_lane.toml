# Lane partition of Amethyst-STR
include = "signoff/str_lane.limits.toml"
design = "designs/str_lane.json"

[files]
synth = "build/flow_str_lane/results/asap7/str_lane/base/1_2_yosys.v"
odb = "build/flow_str_lane/6_final.odb"
gds = "build/flow_str_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/str_lane.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/str_lane.scan.sdc"]

# port budgets: 40% of the period inside the lane, 20% for the top's wire
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.060, 0.430]
against = "pin"

[[timing.port]]
name = ["dly_*", "trk_*", "fifo_start", "lane_skew*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.576]

[[timing.port]]
name = ["raw_*", "ted_*", "sym_*", "adc_in_reset"]
modes = ["func"]
output_ns = [0.0, 0.576]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, reset-synchronizer scan muxes, lockup latches and chains are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches join the converter and core domains on a scan chain"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through three-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_pointer[2]"]
reason = "Gray write pointer of the FIFO into core_clk; synthesis merges its top bit with the binary pointer's"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word*.word"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "ring request level into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge"]
reason = "ring acknowledge level into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_write", "u_ring_node.reg_addr", "u_ring_node.reg_wdata"]
reason = "request fields, held from before the request until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data"]
reason = "response data, loaded before the acknowledge and read after its synchronized copy"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "tied to the lane number at the top"

# macros of the top's bench, which tests the lane where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
