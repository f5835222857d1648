include = "signoff/knn_selector.limits.toml"
design = "designs/knn_selector.json"

# The specification plans 21,000 cells for the selector; 0.75 x 42,000 holds synthesis to 1.5 x 21,000.
[limits]
size_ratio = 0.75

[files]
synth = "build/knn_selector/1_synth.v"
odb = "build/knn_selector/6_final.odb"
gds = "build/knn_selector/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/knn_selector.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/knn_selector.sdc"]
vars = { MODE = "shift" }

# PORT BUDGETS
# Every port is registered inside, and the top's side of each boundary path has 60% of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.563]
output_ns = [0.0, 0.563]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Macros of the rest of the engine, which the top's bench needs around the selector.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"
