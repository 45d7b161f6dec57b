include = "signoff/dbs_top_eco.limits.toml"
design = "designs/dbs_top_eco.json"
patience = 4

# The frozen top's routed database with the four partitions on the changed
# partition's views. Its own netlist is the frozen top's synthesis, since the
# top's RTL does not change.
[vars]
top = "build/dbs_top_eco/results/ihp-sg13g2/dbs_top/eco"
netlist = "build/dbs_top/results/ihp-sg13g2/dbs_top/base"
lane = "build/dbs_lane_eco/views"
lane_signoff = "build/signoff/dbs_lane_eco/report.json"
frozen_top = "build/dbs_top/results/ihp-sg13g2/dbs_top/repair"

[files]
synth = "$netlist/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[frozen]
start = "$frozen_top/6_final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["flow/dbs_top/dbs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dbs_top/dbs_top.shift.sdc"]

# the kit's own views: the platform's copy of the Liberty limits A_DOUT to 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the kit's own views: the platform's copy of the Liberty limits A_DOUT to 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "dbs_lane"
lef = "$lane/dbs_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/dbs_lane_slow.lib", typical = "$lane/dbs_lane_typ.lib", fast = "$lane/dbs_lane_fast.lib" }
report = "$lane_signoff"

# The top holds over 10,000 cells, so the kit's extra rules are left out as at
# a release, which keeps the deck run on the 9 mm2 die to about half an hour.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; the RTL declares the ports and ties the top's own scan outputs low"

# The partitions take the raw core reset and release it through their own
# synchronizer, which their sign-off run checks.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func"]
reason = "raw core reset into each partition, released there by the partition's own reset synchronizer (crossings passed in the partition's sign-off run)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "sen0_rst_n", "sen1_rst_n", "sen2_rst_n", "sen3_rst_n"]
modes = ["func"]
reason = "core and link resets, each released through a reset synchronizer in the domain that it resets"

# Staging FIFO pointers and handshakes, each Gray coded or single-bit. Bit 2 of
# the last-word pointer is its Gray bit too, and synthesis keeps one flop.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.u_read.last_read_gray", "u_fifo*.u_read.read_gray", "u_fifo*.u_read.read_open", "u_fifo*.u_write.last_pointer", "u_fifo*.u_write.last_write_gray", "u_fifo*.u_write.write_gray", "u_fifo*.u_write.write_open", "u_fifo*.u_write.write_ready"]
reason = "staging FIFO: Gray-coded pointers and single-bit open and ready handshakes, each through a two-flop synchronizer in the receiving domain"

# The positions of the last words of the spectra in flight are written with
# the last-word pointer and read only once its Gray copy shows the entry.
[[crossing]]
scheme = "qualified"
from = ["u_fifo*.u_write.last_position"]
reason = "held entries of the last-word table, read by the core side only for entries that the synchronized last-word pointer shows written"

# In functional operation the partitions' chain inputs come straight from the
# scan_in ports, which only the tester drives, and only in shift.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan inputs are not driven in functional operation, and the partitions' chains shift only with scan_en high; shift timing is checked in the shift mode"

# Power from the frozen workload run, which the patched bench still has
[power]
workload = "+test=workload"
