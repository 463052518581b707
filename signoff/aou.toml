include = ["signoff/aou.limits.toml", "signoff/aou.sources.toml"]
design = "designs/aou.json"

[files]
synth = "build/synth/aou/aou.v"
def = "build/aou/final.def"
gds = "build/aou/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aou_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aou_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/aou_mbist.sdc"]

# scan ports carry no budget of the specification, so they get a fifth of their clock's period
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# shift mode keeps the functional budgets
[[timing.port]]
name = "fab*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "llc*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "d2h_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "h2d_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the fabric reset is the AHB-Lite bus reset, released in step with hclk, so it keeps the AHB-Lite budget
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks, the core reset and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "aou_slice"
lef = "build/aou_slice/aou_slice.lef"
gds = "build/aou_slice/final.gds"
lib = { slow = "build/aou_slice/aou_slice_slow.lib", typical = "build/aou_slice/aou_slice_typical.lib", fast = "build/aou_slice/aou_slice_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset pin enters only the first stage of its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives each reset past its synchronizer, in step with the clock"

# register crossing between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.core_up_launch*", "u_reg_crossing.ahb_up_launch*"]
reason = "each domain's up flag, a flop of its own domain, enters a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_*"]
reason = "the request toggle and its data cross bit by bit through two-flop synchronizers, the data set one hclk cycle ahead of the toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack_*", "u_control.ports_ready*", "u_control.update_busy", "u_mbist_seq.busy", "u_mbist_seq.done"]
reason = "the reply toggle, its data and the status bits cross bit by bit through two-flop synchronizers, the data set one clk cycle ahead of the toggle"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = [
  "fab0_rsp_data[82]", "fab0_rsp_data[83]", "fab0_rsp_data[84]", "fab0_rsp_data[85]", "fab0_rsp_data[86]", "fab0_rsp_data[87]", "fab0_rsp_data[88]",
  "fab0_rsp_data[89]", "fab0_rsp_data[90]", "fab0_rsp_data[91]", "fab0_rsp_data[92]", "fab0_rsp_data[93]", "fab0_rsp_data[94]", "fab0_rsp_data[95]",
  "fab1_rsp_data[82]", "fab1_rsp_data[83]", "fab1_rsp_data[84]", "fab1_rsp_data[85]", "fab1_rsp_data[86]", "fab1_rsp_data[87]", "fab1_rsp_data[88]",
  "fab1_rsp_data[89]", "fab1_rsp_data[90]", "fab1_rsp_data[91]", "fab1_rsp_data[92]", "fab1_rsp_data[93]", "fab1_rsp_data[94]", "fab1_rsp_data[95]",
  "fab2_rsp_data[82]", "fab2_rsp_data[83]", "fab2_rsp_data[84]", "fab2_rsp_data[85]", "fab2_rsp_data[86]", "fab2_rsp_data[87]", "fab2_rsp_data[88]",
  "fab2_rsp_data[89]", "fab2_rsp_data[90]", "fab2_rsp_data[91]", "fab2_rsp_data[92]", "fab2_rsp_data[93]", "fab2_rsp_data[94]", "fab2_rsp_data[95]",
  "fab3_rsp_data[82]", "fab3_rsp_data[83]", "fab3_rsp_data[84]", "fab3_rsp_data[85]", "fab3_rsp_data[86]", "fab3_rsp_data[87]", "fab3_rsp_data[88]",
  "fab3_rsp_data[89]", "fab3_rsp_data[90]", "fab3_rsp_data[91]", "fab3_rsp_data[92]", "fab3_rsp_data[93]", "fab3_rsp_data[94]", "fab3_rsp_data[95]"
]
reason = "bits 95 to 82 of a fabric response are reserved and driven 0"

[[allow]]
what = "constant_output"
names = [
  "llc0_req_data[123]", "llc0_req_data[124]", "llc0_req_data[125]", "llc1_req_data[123]", "llc1_req_data[124]", "llc1_req_data[125]",
  "llc2_req_data[123]", "llc2_req_data[124]", "llc2_req_data[125]", "llc3_req_data[123]", "llc3_req_data[124]", "llc3_req_data[125]"
]
reason = "bits 125 to 123 of a cache request are reserved and driven 0"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]",
  "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
  "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]",
  "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"
]
reason = "only address bits 7 to 0 select a register, the fabric decodes the rest, and only data bits 31 and 19 to 0 are register fields"

[[allow]]
what = "unread_input"
names = [
  "h2d_rsp_data[72]", "h2d_rsp_data[73]", "h2d_rsp_data[74]", "h2d_rsp_data[75]", "h2d_rsp_data[76]", "h2d_rsp_data[77]",
  "h2d_rsp_data[78]", "h2d_rsp_data[79]", "h2d_rsp_data[80]", "h2d_rsp_data[81]", "h2d_rsp_data[82]", "h2d_rsp_data[83]",
  "h2d_rsp_data[84]", "h2d_rsp_data[85]", "h2d_rsp_data[86]", "h2d_rsp_data[87]", "h2d_rsp_data[88]", "h2d_rsp_data[89]",
  "h2d_rsp_data[90]", "h2d_rsp_data[91]", "h2d_rsp_data[92]", "h2d_rsp_data[93]", "h2d_rsp_data[94]", "h2d_rsp_data[95]"
]
reason = "bits 95 to 72 of an H2D response are reserved"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite's SEQ and NONSEQ transfers are served alike, so only htrans bit 1 tells a transfer from IDLE and BUSY"

# core outline at RTL freeze, as sign-off measures it; the die outline is a goal of the specification
[[goal]]
figure = "core_area_um2"
max = 18184.2

# rates and latency of the specification that the limits do not hold
[[goal]]
figure = "bench_host_atomics_per_kcycle"
min = 490

[[goal]]
figure = "bench_host_atomics_per_kcycle_answer_5"
min = 499

[[goal]]
figure = "bench_host_atomics_per_kcycle_answer_1_100"
min = 499

[[goal]]
figure = "bench_stream_return_latency_cycles"
max = 10
