include = "signoff/acu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/acu/base/1_synth.v"
odb = "build/flow/results/asap7/acu/base/6_final.odb"
gds = "build/flow/results/asap7/acu/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/acu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the flow after the floorplan; the RTL ties scan_out to 0 and reads scan_in nowhere"
