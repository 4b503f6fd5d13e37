include = "signoff/rast.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/rast.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_acq_n", "rst_disp_n"]
modes = ["func"]
reason = "outside reset pins, released through two-stage reset synchronizers"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
