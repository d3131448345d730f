# Sampler-feedback counter unit sign-off

include = "signoff/sfb_counter.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/sfb_counter/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sfb_counter/base/6_final.odb"
gds = "build/flow/results/asap7/sfb_counter/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sfb_counter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfb_counter_shift.sdc"]

# SRAMs with their simulation models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement; the RTL declares the ports and ties scan_out low"

# workload run for power
[power]
workload = "test=workload"

# drivers of clocks and resets
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# functional ports keep their budgets while the chains shift
[[timing.port]]
name = "tex_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# texel bits inside the smallest region
[[allow]]
what = "unread_input"
names = [
  "tex_u[13]",
  "tex_u[14]",
  "tex_u[15]",
  "tex_u[16]",
  "tex_u[26]",
  "tex_u[27]",
  "tex_u[28]",
  "tex_u[29]",
  "tex_u[39]",
  "tex_u[40]",
  "tex_u[41]",
  "tex_u[42]",
  "tex_u[52]",
  "tex_u[53]",
  "tex_u[54]",
  "tex_u[55]",
  "tex_u[65]",
  "tex_u[66]",
  "tex_u[67]",
  "tex_u[68]",
  "tex_u[78]",
  "tex_u[79]",
  "tex_u[80]",
  "tex_u[81]",
  "tex_u[91]",
  "tex_u[92]",
  "tex_u[93]",
  "tex_u[94]",
  "tex_v[13]",
  "tex_v[14]",
  "tex_v[15]",
  "tex_v[16]",
  "tex_v[26]",
  "tex_v[27]",
  "tex_v[28]",
  "tex_v[29]",
  "tex_v[39]",
  "tex_v[40]",
  "tex_v[41]",
  "tex_v[42]",
  "tex_v[52]",
  "tex_v[53]",
  "tex_v[54]",
  "tex_v[55]",
  "tex_v[65]",
  "tex_v[66]",
  "tex_v[67]",
  "tex_v[68]",
  "tex_v[78]",
  "tex_v[79]",
  "tex_v[80]",
  "tex_v[81]",
  "tex_v[91]",
  "tex_v[92]",
  "tex_v[93]",
  "tex_v[94]"
]
reason = "u[3:0] and v[3:0] of lanes 1 to 7 select a texel inside a region of at least 16 texels, which no count depends on; lane 0's are read as part of a base address"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "every write uses AXI ID 0, so the response ID carries nothing that the block needs"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awid", "axi_awcache", "axi_awprot", "axi_wstrb", "axi_wlast"]
reason = "every write is a single full-width INCR beat with ID 0, normal non-cacheable bufferable and unprivileged, so these AXI fields are tied as the interface section of the specification states"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_writeback_queue.u_arbiter.core_stop", "u_writeback_queue.u_arbiter.flush_pending", "u_writeback_queue.u_arbiter.write_pointer", "u_writeback_queue.u_writer.flush_ack", "u_writeback_queue.u_writer.read_pointer", "u_writeback_queue.u_writer.stop_ack", "u_writeback_queue.u_writer.stop_request"]
reason = "write and read pointers of the eviction queue cross in Gray code, and the stop and flush requests and their acknowledges are levels held until the other side answers, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.stage1", "u_fab_reset.stage2"]
reason = "rst_fab_n is asserted asynchronously and released through the clk_fab reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "rst_core_n is asserted asynchronously and released through the clk_core reset synchroniser"

# scan ports in func, where scan_enable holds them idle, keep the budget that the SDC gives them in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
