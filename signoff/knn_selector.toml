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
name = "seq_*"
input_ns = [0.011, 0.300]

[[timing.port]]
name = "eg_ready"
input_ns = [0.011, 0.300]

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

# CONSTANT OUTPUTS
# Bits 14 to 10 of every 16-bit result entry are zero by the result format (Interface, Results).
[[allow]]
what = "constant_output"
names = ["eg_data[10]", "eg_data[11]", "eg_data[12]", "eg_data[13]", "eg_data[14]", "eg_data[26]", "eg_data[27]", "eg_data[28]", "eg_data[29]", "eg_data[30]", "eg_data[42]", "eg_data[43]", "eg_data[44]", "eg_data[45]", "eg_data[46]", "eg_data[58]", "eg_data[59]", "eg_data[60]", "eg_data[61]", "eg_data[62]", "eg_data[74]", "eg_data[75]", "eg_data[76]", "eg_data[77]", "eg_data[78]", "eg_data[90]", "eg_data[91]", "eg_data[92]", "eg_data[93]", "eg_data[94]", "eg_data[106]", "eg_data[107]", "eg_data[108]", "eg_data[109]", "eg_data[110]", "eg_data[122]", "eg_data[123]", "eg_data[124]", "eg_data[125]", "eg_data[126]"]
reason = "bits 14 to 10 of every result entry are defined as zero by the result format"
