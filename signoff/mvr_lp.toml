include = "signoff/mvr_lp.limits.toml"
design = "designs/mvr_lp.json"
patience = 4

[vars]
final = "build/mvr_lp/final"
netlist = "build/mvr_lp/synth/mvr_lp.v"

[files]
synth = "$netlist"
def = "$final/mvr_lp.def"
gds = "$final/mvr_lp.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["north_*", "south_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["pass_*"]
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.25]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[decks]
extra_rules = false

