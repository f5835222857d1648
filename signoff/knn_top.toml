include = "signoff/knn_top.limits.toml"
design = "designs/knn_top.json"
patience = 4

# The specification plans 12,000 cells of top logic; 0.75 x 24,000 holds synthesis to 1.5 x 12,000.
[limits]
size_ratio = 0.75

[files]
synth = "build/knn_top/1_synth.v"
odb = "build/knn_top/6_final.odb"
gds = "build/knn_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/knn_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/knn_top.sdc"]
vars = { MODE = "shift" }

# HARDENED PARTITIONS
[[macro]]
name = "knn_tile"
lef = "build/knn_tile/knn_tile.lef"
gds = "build/knn_tile/6_final.gds"
lib = { slow = "build/knn_tile/knn_tile_slow.lib", fast = "build/knn_tile/knn_tile_fast.lib", typical = "build/knn_tile/knn_tile_typical.lib" }

[[macro]]
name = "knn_selector"
lef = "build/knn_selector/knn_selector.lef"
gds = "build/knn_selector/6_final.gds"
lib = { slow = "build/knn_selector/knn_selector_slow.lib", fast = "build/knn_selector/knn_selector_fast.lib", typical = "build/knn_selector/knn_selector_typical.lib" }

# SRAMS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties the top's own scan_out low"
