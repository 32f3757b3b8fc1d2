# Top level of Amethyst-STR
include = "signoff/amethyst_str.limits.toml"
design = "design.json"

[files]
synth = "build/flow_amethyst_str/results/asap7/amethyst_str/base/1_2_yosys.v"
odb = "build/flow_amethyst_str/6_final.odb"
gds = "build/flow_amethyst_str/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amethyst_str.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/amethyst_str.scan.sdc"]

# macros
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"

# The lane is hardened once and placed four times.
[[macro]]
name = "str_lane"
lef = "build/flow_str_lane/views/str_lane.lef"
gds = "build/flow_str_lane/6_final.gds"
lib = { slow = "build/flow_str_lane/views/str_lane_SS.lib", typical = "build/flow_str_lane/views/str_lane_TT.lib", fast = "build/flow_str_lane/views/str_lane_FF.lib" }

# scan ports in functional mode: the ring chains start on ring_clk flops
[[timing.port]]
name = ["scan_in[3]", "scan_in[7]", "scan_in[11]", "scan_in[15]", "scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.24]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, reset-synchronizer scan muxes and the top's chains are added after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc0_rst_n", "adc1_rst_n", "adc2_rst_n", "adc3_rst_n", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.adc_rst_n", "u_lane*.ring_rst_n"]
modes = ["func"]
reason = "each lane synchronizes its own resets, which its own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through three-stage synchronizers"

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
