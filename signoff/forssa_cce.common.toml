# PORT BUDGETS
# Scan ports, and the pixel and difference ports during shift, are budgeted like the functional ports:
# 40% of their clock's period in, 40% (scan) or 50% (differences) out.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0, 40]

[[timing.port]]
name = "pix*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "dif*"
modes = ["shift"]
output_pct = [0, 50]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops after floorplan and the chains are stitched after global placement"

# CROSSINGS
# Both reset synchronizers are bypassed in test mode, so the reset entries hold for the functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset is sampled by a two-flop synchronizer, which then resets the core synchronously in both directions"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "the ring reset clears the ring domain asynchronously and is released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so that the reset ports reach every flop, and the tester holds them inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.u_command_tx.req", "u_core_control.u_command_rx.ack"]
to = ["u_core_control.u_command_rx.u_req_sync.meta", "u_ring_regs.u_command_tx.u_ack_sync.meta"]
reason = "four-phase request and acknowledge of the command transfer from ring to core, each synchronized in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.u_command_tx.data"]
to = ["u_core_control.u_command_rx.data"]
reason = "held command data, loaded a ring cycle before the request rises and captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.u_status_tx.req", "u_ring_regs.u_status_rx.ack"]
to = ["u_ring_regs.u_status_rx.u_req_sync.meta", "u_core_control.u_status_tx.u_ack_sync.meta"]
reason = "four-phase request and acknowledge of the status transfer from core to ring, each synchronized in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.u_status_tx.data"]
to = ["u_ring_regs.u_status_rx.data"]
reason = "held status data, loaded a core cycle before the request rises and captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.set_needed"]
to = ["u_ring_regs.g_need_sync[*].u_sync.meta"]
reason = "one set request level per beamlet, held by the core until that set has arrived"

# POWER SOURCES
# Written by scripts/power_sources.tcl for chip TopMetal2 pairs every 151.20 um.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 51.84, 90.72], ["TopMetal1", 51.84, 241.92], ["TopMetal1", 51.84, 393.12], ["TopMetal1", 51.84, 544.32], ["TopMetal1", 51.84, 695.52], ["TopMetal1", 51.84, 846.72], ["TopMetal1", 51.84, 997.92], ["TopMetal1", 51.84, 1149.12], ["TopMetal1", 51.84, 1300.32], ["TopMetal1", 51.84, 1451.52], ["TopMetal1", 51.84, 1602.72],
  ["TopMetal1", 127.44, 90.72], ["TopMetal1", 127.44, 241.92], ["TopMetal1", 127.44, 393.12], ["TopMetal1", 127.44, 544.32], ["TopMetal1", 127.44, 695.52], ["TopMetal1", 127.44, 846.72], ["TopMetal1", 127.44, 997.92], ["TopMetal1", 127.44, 1149.12], ["TopMetal1", 127.44, 1300.32], ["TopMetal1", 127.44, 1451.52], ["TopMetal1", 127.44, 1602.72],
  ["TopMetal1", 203.04, 90.72], ["TopMetal1", 203.04, 241.92], ["TopMetal1", 203.04, 393.12], ["TopMetal1", 203.04, 544.32], ["TopMetal1", 203.04, 695.52], ["TopMetal1", 203.04, 846.72], ["TopMetal1", 203.04, 997.92], ["TopMetal1", 203.04, 1149.12], ["TopMetal1", 203.04, 1300.32], ["TopMetal1", 203.04, 1451.52], ["TopMetal1", 203.04, 1602.72],
  ["TopMetal1", 278.64, 90.72], ["TopMetal1", 278.64, 241.92], ["TopMetal1", 278.64, 393.12], ["TopMetal1", 278.64, 544.32], ["TopMetal1", 278.64, 695.52], ["TopMetal1", 278.64, 846.72], ["TopMetal1", 278.64, 997.92], ["TopMetal1", 278.64, 1149.12], ["TopMetal1", 278.64, 1300.32], ["TopMetal1", 278.64, 1451.52], ["TopMetal1", 278.64, 1602.72],
  ["TopMetal1", 354.24, 90.72], ["TopMetal1", 354.24, 241.92], ["TopMetal1", 354.24, 393.12], ["TopMetal1", 354.24, 544.32], ["TopMetal1", 354.24, 695.52], ["TopMetal1", 354.24, 846.72], ["TopMetal1", 354.24, 997.92], ["TopMetal1", 354.24, 1149.12], ["TopMetal1", 354.24, 1300.32], ["TopMetal1", 354.24, 1451.52], ["TopMetal1", 354.24, 1602.72],
  ["TopMetal1", 429.84, 90.72], ["TopMetal1", 429.84, 241.92], ["TopMetal1", 429.84, 393.12], ["TopMetal1", 429.84, 544.32], ["TopMetal1", 429.84, 695.52], ["TopMetal1", 429.84, 846.72], ["TopMetal1", 429.84, 997.92], ["TopMetal1", 429.84, 1149.12], ["TopMetal1", 429.84, 1300.32], ["TopMetal1", 429.84, 1451.52], ["TopMetal1", 429.84, 1602.72],
  ["TopMetal1", 505.44, 90.72], ["TopMetal1", 505.44, 241.92], ["TopMetal1", 505.44, 393.12], ["TopMetal1", 505.44, 544.32], ["TopMetal1", 505.44, 695.52], ["TopMetal1", 505.44, 846.72], ["TopMetal1", 505.44, 997.92], ["TopMetal1", 505.44, 1149.12], ["TopMetal1", 505.44, 1300.32], ["TopMetal1", 505.44, 1451.52], ["TopMetal1", 505.44, 1602.72],
  ["TopMetal1", 581.04, 90.72], ["TopMetal1", 581.04, 241.92], ["TopMetal1", 581.04, 393.12], ["TopMetal1", 581.04, 544.32], ["TopMetal1", 581.04, 695.52], ["TopMetal1", 581.04, 846.72], ["TopMetal1", 581.04, 997.92], ["TopMetal1", 581.04, 1149.12], ["TopMetal1", 581.04, 1300.32], ["TopMetal1", 581.04, 1451.52], ["TopMetal1", 581.04, 1602.72],
  ["TopMetal1", 656.64, 90.72], ["TopMetal1", 656.64, 241.92], ["TopMetal1", 656.64, 393.12], ["TopMetal1", 656.64, 544.32], ["TopMetal1", 656.64, 695.52], ["TopMetal1", 656.64, 846.72], ["TopMetal1", 656.64, 997.92], ["TopMetal1", 656.64, 1149.12], ["TopMetal1", 656.64, 1300.32], ["TopMetal1", 656.64, 1451.52], ["TopMetal1", 656.64, 1602.72],
  ["TopMetal1", 732.24, 90.72], ["TopMetal1", 732.24, 241.92], ["TopMetal1", 732.24, 393.12], ["TopMetal1", 732.24, 544.32], ["TopMetal1", 732.24, 695.52], ["TopMetal1", 732.24, 846.72], ["TopMetal1", 732.24, 997.92], ["TopMetal1", 732.24, 1149.12], ["TopMetal1", 732.24, 1300.32], ["TopMetal1", 732.24, 1451.52], ["TopMetal1", 732.24, 1602.72],
  ["TopMetal1", 807.84, 90.72], ["TopMetal1", 807.84, 241.92], ["TopMetal1", 807.84, 393.12], ["TopMetal1", 807.84, 544.32], ["TopMetal1", 807.84, 695.52], ["TopMetal1", 807.84, 846.72], ["TopMetal1", 807.84, 997.92], ["TopMetal1", 807.84, 1149.12], ["TopMetal1", 807.84, 1300.32], ["TopMetal1", 807.84, 1451.52], ["TopMetal1", 807.84, 1602.72],
  ["TopMetal1", 883.44, 90.72], ["TopMetal1", 883.44, 241.92], ["TopMetal1", 883.44, 393.12], ["TopMetal1", 883.44, 544.32], ["TopMetal1", 883.44, 695.52], ["TopMetal1", 883.44, 846.72], ["TopMetal1", 883.44, 997.92], ["TopMetal1", 883.44, 1149.12], ["TopMetal1", 883.44, 1300.32], ["TopMetal1", 883.44, 1451.52], ["TopMetal1", 883.44, 1602.72],
  ["TopMetal1", 959.04, 90.72], ["TopMetal1", 959.04, 241.92], ["TopMetal1", 959.04, 393.12], ["TopMetal1", 959.04, 544.32], ["TopMetal1", 959.04, 695.52], ["TopMetal1", 959.04, 846.72], ["TopMetal1", 959.04, 997.92], ["TopMetal1", 959.04, 1149.12], ["TopMetal1", 959.04, 1300.32], ["TopMetal1", 959.04, 1451.52], ["TopMetal1", 959.04, 1602.72],
  ["TopMetal1", 1034.64, 90.72], ["TopMetal1", 1034.64, 241.92], ["TopMetal1", 1034.64, 393.12], ["TopMetal1", 1034.64, 544.32], ["TopMetal1", 1034.64, 695.52], ["TopMetal1", 1034.64, 846.72], ["TopMetal1", 1034.64, 997.92], ["TopMetal1", 1034.64, 1149.12], ["TopMetal1", 1034.64, 1300.32], ["TopMetal1", 1034.64, 1451.52], ["TopMetal1", 1034.64, 1602.72],
  ["TopMetal1", 1110.24, 90.72], ["TopMetal1", 1110.24, 241.92], ["TopMetal1", 1110.24, 393.12], ["TopMetal1", 1110.24, 544.32], ["TopMetal1", 1110.24, 695.52], ["TopMetal1", 1110.24, 846.72], ["TopMetal1", 1110.24, 997.92], ["TopMetal1", 1110.24, 1149.12], ["TopMetal1", 1110.24, 1300.32], ["TopMetal1", 1110.24, 1451.52], ["TopMetal1", 1110.24, 1602.72],
  ["TopMetal1", 1185.84, 90.72], ["TopMetal1", 1185.84, 241.92], ["TopMetal1", 1185.84, 393.12], ["TopMetal1", 1185.84, 544.32], ["TopMetal1", 1185.84, 695.52], ["TopMetal1", 1185.84, 846.72], ["TopMetal1", 1185.84, 997.92], ["TopMetal1", 1185.84, 1149.12], ["TopMetal1", 1185.84, 1300.32], ["TopMetal1", 1185.84, 1451.52], ["TopMetal1", 1185.84, 1602.72],
  ["TopMetal1", 1261.44, 90.72], ["TopMetal1", 1261.44, 241.92], ["TopMetal1", 1261.44, 393.12], ["TopMetal1", 1261.44, 544.32], ["TopMetal1", 1261.44, 695.52], ["TopMetal1", 1261.44, 846.72], ["TopMetal1", 1261.44, 997.92], ["TopMetal1", 1261.44, 1149.12], ["TopMetal1", 1261.44, 1300.32], ["TopMetal1", 1261.44, 1451.52], ["TopMetal1", 1261.44, 1602.72],
  ["TopMetal1", 1337.04, 90.72], ["TopMetal1", 1337.04, 241.92], ["TopMetal1", 1337.04, 393.12], ["TopMetal1", 1337.04, 544.32], ["TopMetal1", 1337.04, 695.52], ["TopMetal1", 1337.04, 846.72], ["TopMetal1", 1337.04, 997.92], ["TopMetal1", 1337.04, 1149.12], ["TopMetal1", 1337.04, 1300.32], ["TopMetal1", 1337.04, 1451.52], ["TopMetal1", 1337.04, 1602.72],
  ["TopMetal1", 1412.64, 90.72], ["TopMetal1", 1412.64, 241.92], ["TopMetal1", 1412.64, 393.12], ["TopMetal1", 1412.64, 544.32], ["TopMetal1", 1412.64, 695.52], ["TopMetal1", 1412.64, 846.72], ["TopMetal1", 1412.64, 997.92], ["TopMetal1", 1412.64, 1149.12], ["TopMetal1", 1412.64, 1300.32], ["TopMetal1", 1412.64, 1451.52], ["TopMetal1", 1412.64, 1602.72],
  ["TopMetal1", 1488.24, 90.72], ["TopMetal1", 1488.24, 241.92], ["TopMetal1", 1488.24, 393.12], ["TopMetal1", 1488.24, 544.32], ["TopMetal1", 1488.24, 695.52], ["TopMetal1", 1488.24, 846.72], ["TopMetal1", 1488.24, 997.92], ["TopMetal1", 1488.24, 1149.12], ["TopMetal1", 1488.24, 1300.32], ["TopMetal1", 1488.24, 1451.52], ["TopMetal1", 1488.24, 1602.72],
  ["TopMetal1", 1563.84, 90.72], ["TopMetal1", 1563.84, 241.92], ["TopMetal1", 1563.84, 393.12], ["TopMetal1", 1563.84, 544.32], ["TopMetal1", 1563.84, 695.52], ["TopMetal1", 1563.84, 846.72], ["TopMetal1", 1563.84, 997.92], ["TopMetal1", 1563.84, 1149.12], ["TopMetal1", 1563.84, 1300.32], ["TopMetal1", 1563.84, 1451.52], ["TopMetal1", 1563.84, 1602.72],
  ["TopMetal1", 1639.44, 90.72], ["TopMetal1", 1639.44, 241.92], ["TopMetal1", 1639.44, 393.12], ["TopMetal1", 1639.44, 544.32], ["TopMetal1", 1639.44, 695.52], ["TopMetal1", 1639.44, 846.72], ["TopMetal1", 1639.44, 997.92], ["TopMetal1", 1639.44, 1149.12], ["TopMetal1", 1639.44, 1300.32], ["TopMetal1", 1639.44, 1451.52], ["TopMetal1", 1639.44, 1602.72],
  ["TopMetal1", 1715.04, 90.72], ["TopMetal1", 1715.04, 241.92], ["TopMetal1", 1715.04, 393.12], ["TopMetal1", 1715.04, 544.32], ["TopMetal1", 1715.04, 695.52],
  ["TopMetal1", 1790.64, 90.72], ["TopMetal1", 1790.64, 241.92], ["TopMetal1", 1790.64, 393.12], ["TopMetal1", 1790.64, 544.32], ["TopMetal1", 1790.64, 695.52],
  ["TopMetal1", 1866.24, 90.72], ["TopMetal1", 1866.24, 241.92], ["TopMetal1", 1866.24, 393.12], ["TopMetal1", 1866.24, 544.32], ["TopMetal1", 1866.24, 695.52],
  ["TopMetal1", 1941.84, 90.72], ["TopMetal1", 1941.84, 241.92], ["TopMetal1", 1941.84, 393.12], ["TopMetal1", 1941.84, 544.32], ["TopMetal1", 1941.84, 695.52],
  ["TopMetal1", 2017.44, 90.72], ["TopMetal1", 2017.44, 241.92], ["TopMetal1", 2017.44, 393.12], ["TopMetal1", 2017.44, 544.32], ["TopMetal1", 2017.44, 695.52],
  ["TopMetal1", 2093.04, 90.72], ["TopMetal1", 2093.04, 241.92], ["TopMetal1", 2093.04, 393.12], ["TopMetal1", 2093.04, 544.32], ["TopMetal1", 2093.04, 695.52],
  ["TopMetal1", 2168.64, 90.72], ["TopMetal1", 2168.64, 241.92], ["TopMetal1", 2168.64, 393.12], ["TopMetal1", 2168.64, 544.32], ["TopMetal1", 2168.64, 695.52],
  ["TopMetal1", 2244.24, 90.72], ["TopMetal1", 2244.24, 241.92], ["TopMetal1", 2244.24, 393.12], ["TopMetal1", 2244.24, 544.32], ["TopMetal1", 2244.24, 695.52],
  ["TopMetal1", 2319.84, 90.72], ["TopMetal1", 2319.84, 241.92], ["TopMetal1", 2319.84, 393.12], ["TopMetal1", 2319.84, 544.32], ["TopMetal1", 2319.84, 695.52],
  ["TopMetal1", 2395.44, 90.72], ["TopMetal1", 2395.44, 241.92], ["TopMetal1", 2395.44, 393.12], ["TopMetal1", 2395.44, 544.32], ["TopMetal1", 2395.44, 695.52],
  ["TopMetal1", 2471.04, 90.72], ["TopMetal1", 2471.04, 241.92], ["TopMetal1", 2471.04, 393.12], ["TopMetal1", 2471.04, 544.32], ["TopMetal1", 2471.04, 695.52],
  ["TopMetal1", 2546.64, 90.72], ["TopMetal1", 2546.64, 241.92], ["TopMetal1", 2546.64, 393.12], ["TopMetal1", 2546.64, 544.32], ["TopMetal1", 2546.64, 695.52],
  ["TopMetal1", 2622.24, 90.72], ["TopMetal1", 2622.24, 241.92], ["TopMetal1", 2622.24, 393.12], ["TopMetal1", 2622.24, 544.32], ["TopMetal1", 2622.24, 695.52],
  ["TopMetal1", 2697.84, 90.72], ["TopMetal1", 2697.84, 241.92], ["TopMetal1", 2697.84, 393.12], ["TopMetal1", 2697.84, 544.32], ["TopMetal1", 2697.84, 695.52],
  ["TopMetal1", 2773.44, 90.72], ["TopMetal1", 2773.44, 241.92], ["TopMetal1", 2773.44, 393.12], ["TopMetal1", 2773.44, 544.32], ["TopMetal1", 2773.44, 695.52],
  ["TopMetal1", 2849.04, 90.72], ["TopMetal1", 2849.04, 241.92], ["TopMetal1", 2849.04, 393.12], ["TopMetal1", 2849.04, 544.32], ["TopMetal1", 2849.04, 695.52],
  ["TopMetal1", 2924.64, 90.72], ["TopMetal1", 2924.64, 241.92], ["TopMetal1", 2924.64, 393.12], ["TopMetal1", 2924.64, 544.32], ["TopMetal1", 2924.64, 695.52],
  ["TopMetal1", 3000.24, 90.72], ["TopMetal1", 3000.24, 241.92], ["TopMetal1", 3000.24, 393.12], ["TopMetal1", 3000.24, 544.32], ["TopMetal1", 3000.24, 695.52],
  ["TopMetal1", 3075.84, 90.72], ["TopMetal1", 3075.84, 241.92], ["TopMetal1", 3075.84, 393.12], ["TopMetal1", 3075.84, 544.32], ["TopMetal1", 3075.84, 695.52],
  ["TopMetal1", 3151.44, 90.72], ["TopMetal1", 3151.44, 241.92], ["TopMetal1", 3151.44, 393.12], ["TopMetal1", 3151.44, 544.32], ["TopMetal1", 3151.44, 695.52],
  ["TopMetal1", 3227.04, 90.72], ["TopMetal1", 3227.04, 241.92], ["TopMetal1", 3227.04, 393.12], ["TopMetal1", 3227.04, 544.32], ["TopMetal1", 3227.04, 695.52],
  ["TopMetal1", 3302.64, 90.72], ["TopMetal1", 3302.64, 241.92], ["TopMetal1", 3302.64, 393.12], ["TopMetal1", 3302.64, 544.32], ["TopMetal1", 3302.64, 695.52],
]
sources.VSS = [
  ["TopMetal1", 43.84, 110.72], ["TopMetal1", 43.84, 261.92], ["TopMetal1", 43.84, 413.12], ["TopMetal1", 43.84, 564.32], ["TopMetal1", 43.84, 715.52], ["TopMetal1", 43.84, 866.72], ["TopMetal1", 43.84, 1017.92], ["TopMetal1", 43.84, 1169.12], ["TopMetal1", 43.84, 1320.32], ["TopMetal1", 43.84, 1471.52], ["TopMetal1", 43.84, 1622.72],
  ["TopMetal1", 119.44, 110.72], ["TopMetal1", 119.44, 261.92], ["TopMetal1", 119.44, 413.12], ["TopMetal1", 119.44, 564.32], ["TopMetal1", 119.44, 715.52], ["TopMetal1", 119.44, 866.72], ["TopMetal1", 119.44, 1017.92], ["TopMetal1", 119.44, 1169.12], ["TopMetal1", 119.44, 1320.32], ["TopMetal1", 119.44, 1471.52], ["TopMetal1", 119.44, 1622.72],
  ["TopMetal1", 195.04, 110.72], ["TopMetal1", 195.04, 261.92], ["TopMetal1", 195.04, 413.12], ["TopMetal1", 195.04, 564.32], ["TopMetal1", 195.04, 715.52], ["TopMetal1", 195.04, 866.72], ["TopMetal1", 195.04, 1017.92], ["TopMetal1", 195.04, 1169.12], ["TopMetal1", 195.04, 1320.32], ["TopMetal1", 195.04, 1471.52], ["TopMetal1", 195.04, 1622.72],
  ["TopMetal1", 270.64, 110.72], ["TopMetal1", 270.64, 261.92], ["TopMetal1", 270.64, 413.12], ["TopMetal1", 270.64, 564.32], ["TopMetal1", 270.64, 715.52], ["TopMetal1", 270.64, 866.72], ["TopMetal1", 270.64, 1017.92], ["TopMetal1", 270.64, 1169.12], ["TopMetal1", 270.64, 1320.32], ["TopMetal1", 270.64, 1471.52], ["TopMetal1", 270.64, 1622.72],
  ["TopMetal1", 346.24, 110.72], ["TopMetal1", 346.24, 261.92], ["TopMetal1", 346.24, 413.12], ["TopMetal1", 346.24, 564.32], ["TopMetal1", 346.24, 715.52], ["TopMetal1", 346.24, 866.72], ["TopMetal1", 346.24, 1017.92], ["TopMetal1", 346.24, 1169.12], ["TopMetal1", 346.24, 1320.32], ["TopMetal1", 346.24, 1471.52], ["TopMetal1", 346.24, 1622.72],
  ["TopMetal1", 421.84, 110.72], ["TopMetal1", 421.84, 261.92], ["TopMetal1", 421.84, 413.12], ["TopMetal1", 421.84, 564.32], ["TopMetal1", 421.84, 715.52], ["TopMetal1", 421.84, 866.72], ["TopMetal1", 421.84, 1017.92], ["TopMetal1", 421.84, 1169.12], ["TopMetal1", 421.84, 1320.32], ["TopMetal1", 421.84, 1471.52], ["TopMetal1", 421.84, 1622.72],
  ["TopMetal1", 497.44, 110.72], ["TopMetal1", 497.44, 261.92], ["TopMetal1", 497.44, 413.12], ["TopMetal1", 497.44, 564.32], ["TopMetal1", 497.44, 715.52], ["TopMetal1", 497.44, 866.72], ["TopMetal1", 497.44, 1017.92], ["TopMetal1", 497.44, 1169.12], ["TopMetal1", 497.44, 1320.32], ["TopMetal1", 497.44, 1471.52], ["TopMetal1", 497.44, 1622.72],
  ["TopMetal1", 573.04, 110.72], ["TopMetal1", 573.04, 261.92], ["TopMetal1", 573.04, 413.12], ["TopMetal1", 573.04, 564.32], ["TopMetal1", 573.04, 715.52], ["TopMetal1", 573.04, 866.72], ["TopMetal1", 573.04, 1017.92], ["TopMetal1", 573.04, 1169.12], ["TopMetal1", 573.04, 1320.32], ["TopMetal1", 573.04, 1471.52], ["TopMetal1", 573.04, 1622.72],
  ["TopMetal1", 648.64, 110.72], ["TopMetal1", 648.64, 261.92], ["TopMetal1", 648.64, 413.12], ["TopMetal1", 648.64, 564.32], ["TopMetal1", 648.64, 715.52], ["TopMetal1", 648.64, 866.72], ["TopMetal1", 648.64, 1017.92], ["TopMetal1", 648.64, 1169.12], ["TopMetal1", 648.64, 1320.32], ["TopMetal1", 648.64, 1471.52], ["TopMetal1", 648.64, 1622.72],
  ["TopMetal1", 724.24, 110.72], ["TopMetal1", 724.24, 261.92], ["TopMetal1", 724.24, 413.12], ["TopMetal1", 724.24, 564.32], ["TopMetal1", 724.24, 715.52], ["TopMetal1", 724.24, 866.72], ["TopMetal1", 724.24, 1017.92], ["TopMetal1", 724.24, 1169.12], ["TopMetal1", 724.24, 1320.32], ["TopMetal1", 724.24, 1471.52], ["TopMetal1", 724.24, 1622.72],
  ["TopMetal1", 799.84, 110.72], ["TopMetal1", 799.84, 261.92], ["TopMetal1", 799.84, 413.12], ["TopMetal1", 799.84, 564.32], ["TopMetal1", 799.84, 715.52], ["TopMetal1", 799.84, 866.72], ["TopMetal1", 799.84, 1017.92], ["TopMetal1", 799.84, 1169.12], ["TopMetal1", 799.84, 1320.32], ["TopMetal1", 799.84, 1471.52], ["TopMetal1", 799.84, 1622.72],
  ["TopMetal1", 875.44, 110.72], ["TopMetal1", 875.44, 261.92], ["TopMetal1", 875.44, 413.12], ["TopMetal1", 875.44, 564.32], ["TopMetal1", 875.44, 715.52], ["TopMetal1", 875.44, 866.72], ["TopMetal1", 875.44, 1017.92], ["TopMetal1", 875.44, 1169.12], ["TopMetal1", 875.44, 1320.32], ["TopMetal1", 875.44, 1471.52], ["TopMetal1", 875.44, 1622.72],
  ["TopMetal1", 951.04, 110.72], ["TopMetal1", 951.04, 261.92], ["TopMetal1", 951.04, 413.12], ["TopMetal1", 951.04, 564.32], ["TopMetal1", 951.04, 715.52], ["TopMetal1", 951.04, 866.72], ["TopMetal1", 951.04, 1017.92], ["TopMetal1", 951.04, 1169.12], ["TopMetal1", 951.04, 1320.32], ["TopMetal1", 951.04, 1471.52], ["TopMetal1", 951.04, 1622.72],
  ["TopMetal1", 1026.64, 110.72], ["TopMetal1", 1026.64, 261.92], ["TopMetal1", 1026.64, 413.12], ["TopMetal1", 1026.64, 564.32], ["TopMetal1", 1026.64, 715.52], ["TopMetal1", 1026.64, 866.72], ["TopMetal1", 1026.64, 1017.92], ["TopMetal1", 1026.64, 1169.12], ["TopMetal1", 1026.64, 1320.32], ["TopMetal1", 1026.64, 1471.52], ["TopMetal1", 1026.64, 1622.72],
  ["TopMetal1", 1102.24, 110.72], ["TopMetal1", 1102.24, 261.92], ["TopMetal1", 1102.24, 413.12], ["TopMetal1", 1102.24, 564.32], ["TopMetal1", 1102.24, 715.52], ["TopMetal1", 1102.24, 866.72], ["TopMetal1", 1102.24, 1017.92], ["TopMetal1", 1102.24, 1169.12], ["TopMetal1", 1102.24, 1320.32], ["TopMetal1", 1102.24, 1471.52], ["TopMetal1", 1102.24, 1622.72],
  ["TopMetal1", 1177.84, 110.72], ["TopMetal1", 1177.84, 261.92], ["TopMetal1", 1177.84, 413.12], ["TopMetal1", 1177.84, 564.32], ["TopMetal1", 1177.84, 715.52], ["TopMetal1", 1177.84, 866.72], ["TopMetal1", 1177.84, 1017.92], ["TopMetal1", 1177.84, 1169.12], ["TopMetal1", 1177.84, 1320.32], ["TopMetal1", 1177.84, 1471.52], ["TopMetal1", 1177.84, 1622.72],
  ["TopMetal1", 1253.44, 110.72], ["TopMetal1", 1253.44, 261.92], ["TopMetal1", 1253.44, 413.12], ["TopMetal1", 1253.44, 564.32], ["TopMetal1", 1253.44, 715.52], ["TopMetal1", 1253.44, 866.72], ["TopMetal1", 1253.44, 1017.92], ["TopMetal1", 1253.44, 1169.12], ["TopMetal1", 1253.44, 1320.32], ["TopMetal1", 1253.44, 1471.52], ["TopMetal1", 1253.44, 1622.72],
  ["TopMetal1", 1329.04, 110.72], ["TopMetal1", 1329.04, 261.92], ["TopMetal1", 1329.04, 413.12], ["TopMetal1", 1329.04, 564.32], ["TopMetal1", 1329.04, 715.52], ["TopMetal1", 1329.04, 866.72], ["TopMetal1", 1329.04, 1017.92], ["TopMetal1", 1329.04, 1169.12], ["TopMetal1", 1329.04, 1320.32], ["TopMetal1", 1329.04, 1471.52], ["TopMetal1", 1329.04, 1622.72],
  ["TopMetal1", 1404.64, 110.72], ["TopMetal1", 1404.64, 261.92], ["TopMetal1", 1404.64, 413.12], ["TopMetal1", 1404.64, 564.32], ["TopMetal1", 1404.64, 715.52], ["TopMetal1", 1404.64, 866.72], ["TopMetal1", 1404.64, 1017.92], ["TopMetal1", 1404.64, 1169.12], ["TopMetal1", 1404.64, 1320.32], ["TopMetal1", 1404.64, 1471.52], ["TopMetal1", 1404.64, 1622.72],
  ["TopMetal1", 1480.24, 110.72], ["TopMetal1", 1480.24, 261.92], ["TopMetal1", 1480.24, 413.12], ["TopMetal1", 1480.24, 564.32], ["TopMetal1", 1480.24, 715.52], ["TopMetal1", 1480.24, 866.72], ["TopMetal1", 1480.24, 1017.92], ["TopMetal1", 1480.24, 1169.12], ["TopMetal1", 1480.24, 1320.32], ["TopMetal1", 1480.24, 1471.52], ["TopMetal1", 1480.24, 1622.72],
  ["TopMetal1", 1555.84, 110.72], ["TopMetal1", 1555.84, 261.92], ["TopMetal1", 1555.84, 413.12], ["TopMetal1", 1555.84, 564.32], ["TopMetal1", 1555.84, 715.52], ["TopMetal1", 1555.84, 866.72], ["TopMetal1", 1555.84, 1017.92], ["TopMetal1", 1555.84, 1169.12], ["TopMetal1", 1555.84, 1320.32], ["TopMetal1", 1555.84, 1471.52], ["TopMetal1", 1555.84, 1622.72],
  ["TopMetal1", 1631.44, 110.72], ["TopMetal1", 1631.44, 261.92], ["TopMetal1", 1631.44, 413.12], ["TopMetal1", 1631.44, 564.32], ["TopMetal1", 1631.44, 715.52], ["TopMetal1", 1631.44, 866.72], ["TopMetal1", 1631.44, 1017.92], ["TopMetal1", 1631.44, 1169.12], ["TopMetal1", 1631.44, 1320.32], ["TopMetal1", 1631.44, 1471.52], ["TopMetal1", 1631.44, 1622.72],
  ["TopMetal1", 1707.04, 110.72], ["TopMetal1", 1707.04, 261.92], ["TopMetal1", 1707.04, 413.12], ["TopMetal1", 1707.04, 564.32], ["TopMetal1", 1707.04, 715.52],
  ["TopMetal1", 1782.64, 110.72], ["TopMetal1", 1782.64, 261.92], ["TopMetal1", 1782.64, 413.12], ["TopMetal1", 1782.64, 564.32], ["TopMetal1", 1782.64, 715.52],
  ["TopMetal1", 1858.24, 110.72], ["TopMetal1", 1858.24, 261.92], ["TopMetal1", 1858.24, 413.12], ["TopMetal1", 1858.24, 564.32], ["TopMetal1", 1858.24, 715.52],
  ["TopMetal1", 1933.84, 110.72], ["TopMetal1", 1933.84, 261.92], ["TopMetal1", 1933.84, 413.12], ["TopMetal1", 1933.84, 564.32], ["TopMetal1", 1933.84, 715.52],
  ["TopMetal1", 2009.44, 110.72], ["TopMetal1", 2009.44, 261.92], ["TopMetal1", 2009.44, 413.12], ["TopMetal1", 2009.44, 564.32], ["TopMetal1", 2009.44, 715.52],
  ["TopMetal1", 2085.04, 110.72], ["TopMetal1", 2085.04, 261.92], ["TopMetal1", 2085.04, 413.12], ["TopMetal1", 2085.04, 564.32], ["TopMetal1", 2085.04, 715.52],
  ["TopMetal1", 2160.64, 110.72], ["TopMetal1", 2160.64, 261.92], ["TopMetal1", 2160.64, 413.12], ["TopMetal1", 2160.64, 564.32], ["TopMetal1", 2160.64, 715.52],
  ["TopMetal1", 2236.24, 110.72], ["TopMetal1", 2236.24, 261.92], ["TopMetal1", 2236.24, 413.12], ["TopMetal1", 2236.24, 564.32], ["TopMetal1", 2236.24, 715.52],
  ["TopMetal1", 2311.84, 110.72], ["TopMetal1", 2311.84, 261.92], ["TopMetal1", 2311.84, 413.12], ["TopMetal1", 2311.84, 564.32], ["TopMetal1", 2311.84, 715.52],
  ["TopMetal1", 2387.44, 110.72], ["TopMetal1", 2387.44, 261.92], ["TopMetal1", 2387.44, 413.12], ["TopMetal1", 2387.44, 564.32], ["TopMetal1", 2387.44, 715.52],
  ["TopMetal1", 2463.04, 110.72], ["TopMetal1", 2463.04, 261.92], ["TopMetal1", 2463.04, 413.12], ["TopMetal1", 2463.04, 564.32], ["TopMetal1", 2463.04, 715.52],
  ["TopMetal1", 2538.64, 110.72], ["TopMetal1", 2538.64, 261.92], ["TopMetal1", 2538.64, 413.12], ["TopMetal1", 2538.64, 564.32], ["TopMetal1", 2538.64, 715.52],
  ["TopMetal1", 2614.24, 110.72], ["TopMetal1", 2614.24, 261.92], ["TopMetal1", 2614.24, 413.12], ["TopMetal1", 2614.24, 564.32], ["TopMetal1", 2614.24, 715.52],
  ["TopMetal1", 2689.84, 110.72], ["TopMetal1", 2689.84, 261.92], ["TopMetal1", 2689.84, 413.12], ["TopMetal1", 2689.84, 564.32], ["TopMetal1", 2689.84, 715.52],
  ["TopMetal1", 2765.44, 110.72], ["TopMetal1", 2765.44, 261.92], ["TopMetal1", 2765.44, 413.12], ["TopMetal1", 2765.44, 564.32], ["TopMetal1", 2765.44, 715.52],
  ["TopMetal1", 2841.04, 110.72], ["TopMetal1", 2841.04, 261.92], ["TopMetal1", 2841.04, 413.12], ["TopMetal1", 2841.04, 564.32], ["TopMetal1", 2841.04, 715.52],
  ["TopMetal1", 2916.64, 110.72], ["TopMetal1", 2916.64, 261.92], ["TopMetal1", 2916.64, 413.12], ["TopMetal1", 2916.64, 564.32], ["TopMetal1", 2916.64, 715.52],
  ["TopMetal1", 2992.24, 110.72], ["TopMetal1", 2992.24, 261.92], ["TopMetal1", 2992.24, 413.12], ["TopMetal1", 2992.24, 564.32], ["TopMetal1", 2992.24, 715.52],
  ["TopMetal1", 3067.84, 110.72], ["TopMetal1", 3067.84, 261.92], ["TopMetal1", 3067.84, 413.12], ["TopMetal1", 3067.84, 564.32], ["TopMetal1", 3067.84, 715.52],
  ["TopMetal1", 3143.44, 110.72], ["TopMetal1", 3143.44, 261.92], ["TopMetal1", 3143.44, 413.12], ["TopMetal1", 3143.44, 564.32], ["TopMetal1", 3143.44, 715.52],
  ["TopMetal1", 3219.04, 110.72], ["TopMetal1", 3219.04, 261.92], ["TopMetal1", 3219.04, 413.12], ["TopMetal1", 3219.04, 564.32], ["TopMetal1", 3219.04, 715.52],
  ["TopMetal1", 3294.64, 110.72], ["TopMetal1", 3294.64, 261.92], ["TopMetal1", 3294.64, 413.12], ["TopMetal1", 3294.64, 564.32], ["TopMetal1", 3294.64, 715.52],
]
