include = "signoff/pfe_engine.limits.toml"
design = "designs/pfe_engine.json"

[files]
synth = "build/pfe_engine/results/asap7/pfe_engine/base/1_2_yosys.v"
odb = "build/pfe_engine/results/asap7/pfe_engine/base/6_final.odb"
gds = "build/pfe_engine/results/asap7/pfe_engine/base/6_final.gds"

# Engine port budgets: a top spine register drives every input and takes
# every output next to the pins, so 300 ps of each cycle is left outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/pfe_engine.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/pfe_engine.sdc"]

# Bank and context macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Scan stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
