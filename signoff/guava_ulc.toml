include = "signoff/guava_ulc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"


# every port is driven by a hub buffer and loads 5 fF
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift at 100 MHz has no budgets of its own, so these hold the shift SDC to the delays it sets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 0.38]
output_ns = [0.0, 0.2]
