include = "signoff/mangalore_bin.limits.toml"

# One layout, signed off at two speed grades, each in a run of its own: the standard grade at the
# specification's 937.5 ps (1066.7 MHz), and the fast grade at 833.3 ps (1200 MHz), chosen with
# -D grade=fast -D design=design_fast.json -D period_ps=833.3 (make signoff passes the three).
# Each grade has a design description whose clocks, and so the bench runs, are at its period, and
# its period reaches the constraints of the functional mode.
name = "mangalore_bin-$grade"
design = "$design"

# The timing audit of the functional constraints at SS runs on one thread and took
# 58 minutes alone against its 60-minute time-out, so every time-out is doubled.
patience = 2

# the layout judged; an earlier stage's DEF serves while the flow is being built
[vars]
grade = "standard"
design = "design.json"
period_ps = "937.5"
layout = "build/layout/6_final"

[files]
synth = "build/synth/mangalore_bin.v"
def = "$layout.def"
gds = "build/layout/6_final.gds"

# energy per cycle on the workload, one bound for both grades: release 1.1's 50 mW at 937.5 ps,
# which is 56.25 mW at 833.3 ps
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 46.875

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros and their simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# The macro clock monitor is bound inside the design, which the bench itself may not do, so it
# runs as a second bench. These runs reach every macro port with steady traffic, with stalls and
# with a core reset during traffic. The own check runs all twelve.
[[extra_bench]]
top = "mangalore_bin_tb"
files = [
  "tb/bench_pkg.sv", "tb/axi_memory.sv", "tb/shader_cluster.sv", "tb/port_checker.sv",
  "tb/rate_counters.sv", "tb/mangalore_bin_tb.sv", "tests/macro_clock/macro_clock_monitor.sv",
]
plusargs = ["+test=workload", "+test=backpressure +seed=2", "+test=core_reset +seed=3"]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# scan ports in functional mode, which the specification leaves without a
# budget: they are timed at the quarter of the period that shift mode gives them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.234]
output_ns = [0.0, 0.234]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.acknowledge_level"]
reason = "request and acknowledge levels of the four-phase handshake, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.read_data"]
reason = "held stable while the synchronised request or acknowledge level is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous reset inputs, released through their own synchronisers"

# ports that the specification fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_awid", "m_axi_wlast"]
reason = "every read and write uses ID 0 and is a single beat, so these AXI fields are fixed"

[[allow]]
what = "unread_input"
names = [
  "draw_data[3]", "draw_data[4]", "draw_data[5]", "draw_data[6]", "draw_data[7]", "draw_data[32]",
  "draw_data[104]", "draw_data[105]", "draw_data[106]", "draw_data[107]", "draw_data[108]", "draw_data[109]",
  "draw_data[110]", "draw_data[111]", "draw_data[112]", "draw_data[113]", "draw_data[114]", "draw_data[115]",
  "draw_data[116]", "draw_data[117]", "draw_data[118]", "draw_data[119]", "draw_data[120]", "draw_data[121]",
  "draw_data[122]", "draw_data[123]", "draw_data[124]", "draw_data[125]", "draw_data[126]", "draw_data[127]",
  "pret_data[64]", "pret_data[65]", "pret_data[66]", "pret_data[67]", "pret_data[68]", "pret_data[69]",
  "pret_data[70]", "pret_data[71]", "pret_data[72]", "pret_data[73]", "pret_data[74]", "pret_data[75]",
  "pret_data[76]", "pret_data[77]", "pret_data[78]", "pret_data[79]", "pret_data[80]", "pret_data[81]",
  "pret_data[82]", "pret_data[83]", "pret_data[84]", "pret_data[85]", "pret_data[86]", "pret_data[87]",
  "pret_data[88]", "pret_data[89]", "pret_data[90]", "pret_data[91]", "pret_data[92]", "pret_data[93]",
  "pret_data[94]", "pret_data[95]", "reg_addr[0]", "reg_addr[1]",
]
reason = "reserved descriptor bits, the index base's byte bit, the ignored z of a position, and the byte bits of the word-aligned register address"

# A consumer that takes macro read data later than the cycle after its read must fail the bench:
# the macro models turn read data unknown 1.2 ns after the edge that produced it (design review
# DR-22), and this fault makes the return's tag stage read the bank in every cycle that it waits.
[[fault]]
patch = "tests/faults/late_tag_read.patch"
fails = "bench"
