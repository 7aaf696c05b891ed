# ----------------------------------------------------------------------------
# mru.toml           Sign-off configuration of the reconstruction unit
# ----------------------------------------------------------------------------

include = "signoff/mru.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/mru.v"
def   = "build/flow/orfs/results/ihp-sg13g2/mru/base/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/mru/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mru_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_px_n", "rst_cfg_n"]
reason = "test_mode bypasses the reset synchronizers, so the resets reach the flops straight from the ports"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_px_n", "rst_cfg_n"]
reason = "outside pins, released through two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.start_req"]
reason = "start request level into clk_px"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.px_alive", "u_ctrl.px_busy", "u_ctrl.px_done"]
reason = "alive, busy and done levels into clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.roi_width_m1", "u_regs.roi_height_m1"]
reason = "ROI size, held while busy and loaded when the synchronized start is taken"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.snapshot_cycles", "u_ctrl.snapshot_max_wait"]
reason = "job snapshot, held while done and read only while the synchronized done is high"
