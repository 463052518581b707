include = ["signoff/aou_slice.limits.toml", "signoff/aou_slice.sources$feed.toml"]
design = "designs/aou_slice.json"

# feed points of the upright copy; another copy's set with -D feed=.COPY, for its drop alone
[vars]
feed = ""

[files]
synth = "build/synth/aou_slice/aou_slice.v"
def = "build/aou_slice/final.def"
gds = "build/aou_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aou_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aou_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/aou_slice_mbist.sdc"]

# budgets of the spine pins, derived in the constraints document
[[timing.port]]
name = "*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["llc_ret_data[70]"]
reason = "the slice's read tags are target-store rows 0 to 63, so bit 6 of a returned tag is always 0 and is not read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset already synchronized by the top, so it has no reset bypass for test mode to select; the pin is kept so that every partition of the port sees the same test controls"

# core outline at RTL freeze, as sign-off measures it; the die outline is a goal of the specification
[[goal]]
figure = "core_area_um2"
max = 10199.9
