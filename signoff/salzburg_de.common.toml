# modes, macros, inserted scan, crossings and decks, common to both revisions

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the kit's Liberty: the flow platform's copy limits A_DOUT to 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# shift mode: the specification sets no port budget at 25 MHz, so every port
# gets a quarter of the 40 ns period, the same as the constraints of that mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clock-domain crossings: the APB bridge is the only one (specification,
# clocking and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_control_registers.acknowledge", "u_control_registers.idle", "u_apb_bridge.reset_seen"]
reason = "request, acknowledge and core-idle levels of the four-phase handshake, and the bridge's flag that it has seen the core reset, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_addr", "u_apb_bridge.request_wdata"]
to = ["u_control_registers.command_write", "u_control_registers.command_addr", "u_control_registers.command_data"]
reason = "held stable while the request level is high; the core copies them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.answer_data", "u_control_registers.answer_error"]
to = ["u_apb_bridge.apb_rdata", "u_apb_bridge.apb_slverr"]
reason = "written only in DECODE, EXECUTE and TAP, no later than the edge at which acknowledge rises, and without reset, so a core reset leaves them as they were; the bridge takes them only on the synchronized acknowledge, and the core holds them in WAIT_LOW until it has seen that the bridge saw the reset, after which the bridge no longer takes them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_pclk.stage1", "u_core_reset_pclk.stage2"]
modes = ["func"]
reason = "core reset: asserted asynchronously, released through reset_sync on clk, and on pclk for the bridge"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "APB reset: asserted asynchronously, released through reset_sync on pclk"
