include = "signoff/knn_tile.limits.toml"
design = "designs/knn_tile.json"

# The specification plans 19,000 cells per tile; 0.75 x 38,000 holds synthesis to 1.5 x 19,000.
[limits]
size_ratio = 0.75

[files]
synth = "build/knn_tile/1_synth.v"
odb = "build/knn_tile/6_final.odb"
gds = "build/knn_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/knn_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/knn_tile.sdc"]
vars = { MODE = "shift" }

# PORT BUDGETS
# Derived per interface in the budgets document. Inputs that another partition launches arrive no earlier than
# 20 ps after the mean clock arrival, those that the top launches no earlier than 11 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.300]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.011, 0.300]

[[timing.port]]
name = "scan_in*"
input_ns = [0.011, 0.300]

[[timing.port]]
name = "load_*"
input_ns = [0.011, 0.300]

[[timing.port]]
name = "bcast_*"
input_ns = [0.011, 0.300]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# Macros of the rest of the engine, which the top's bench needs around the tile.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"
