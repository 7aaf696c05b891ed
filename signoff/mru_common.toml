# ----------------------------------------------------------------------------
# mru_common.toml    Sign-off settings shared by every level
# ----------------------------------------------------------------------------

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
# Decks
# ----------------------------------------------------------------------------

# The block is over 10,000 cells, so the release leaves the kit's extra rules
# out, and so does every run.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are word aligned, so the two low address bits are ignored, and no register holds write data in bits 6, 7 or 14 to 31"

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

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "mru_bank_port"
text   = ["end else if (union_wait != 16'hffff) begin"]
reason = "a union write waits only while ext requests, and the phase units never request during union-find"

[[coverage.exclude]]
module = "mru_bank_port"
text   = ["end else if (seq_wait != 16'hffff) begin"]
reason = "union-find of a full ROI lasts far fewer than 65,535 cycles, so a sequencer wait never saturates"

[[coverage.exclude]]
module = "mru_find_thread"
text   = ["end else if (wait_count != 16'hffff) begin"]
reason = "union-find of a full ROI lasts far fewer than 65,535 cycles, and threads request only during it, so a thread wait never saturates"

[[coverage.exclude]]
module = "mru_find_thread"
text   = ["default: begin"]
reason = "the state register holds only the six encoded states after reset"

[[coverage.exclude]]
module = "mru_ctrl"
text   = ["default: begin"]
reason = "the state register holds only the nine encoded states after reset"
