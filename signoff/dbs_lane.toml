include = "signoff/dbs_lane.limits.toml"
design = "designs/dbs_lane.json"
patience = 3

[files]
synth = "build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/1_2_yosys.v"
odb = "build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/6_final.odb"
gds = "build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/dbs_lane/dbs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dbs_lane/dbs_lane.shift.sdc"]

# the kit's own views: the platform's copy of the Liberty limits A_DOUT to 6.4e-14 pF
# Port budgets, one set for all four placements (the specification, Port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the update stream gets a larger share at the top (the specification, Port budgets)
[[timing.port]]
name = "lane_upd_valid"
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "lane_upd_data*"
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the staging SRAMs sit at the top; the partition's bench needs their model only
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; the RTL declares the ports and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, released through the partition's own reset synchronizer"
