include = "signoff/mdet_final.limits.toml"
design = "$design"
patience = 4

# design file, and the build folders of the final run and of the base run it starts from
[vars]
design = "design_final.json"
build = "build/mdet_final"
base = "build/mdet"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Keep the base revision's outline, pins and pin order, from its routed database
[frozen]
start = "$base/final.odb"
keep = ["outline", "pins", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# the kit's own views: the platform's copy of the 512x64 Liberty gives A_DOUT
# a maximum capacitance of 6.4e-14 pF, which no driver can meet
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
# the kit's own views: the platform's copy of the 512x64 Liberty gives A_DOUT
# a maximum capacitance of 6.4e-14 pF, which no driver can meet
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# scan chains are stitched at placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_running", "u_ring.settings_request", "u_ring.status_ack"]
reason = "single-bit levels of the four-phase handshakes and the ring's reset state, each through mdet_sync"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_running", "u_ring.reload_request", "u_ring.settings_ack", "u_ring.status_request"]
reason = "single-bit levels of the four-phase handshakes and the core's reset state, each through mdet_sync"

# held settings and status counts
[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_settings", "u_ring.packet_batch", "u_ring.clamp_batch"]
reason = "held stable by the source from request to acknowledge, captured under an enable that follows the synchronized request"

# resets, asserted asynchronously and released through mdet_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, released through two-stage reset synchronizers"

# resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the pins reach the flops directly; the tester holds both resets inactive while it shifts"
