include = "signoff/brunnera_sb.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The chains belong to the implementation, so the scan ports get their budget here, half the period of the chain's clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["views/sram/fakeram_256x128.v"]

[[macro]]
name = "thermal_droop_monitor"
lef = "views/monitor/thermal_droop_monitor.lef"
lib = { slow = "views/monitor/thermal_droop_monitor_SS.lib", typical = "views/monitor/thermal_droop_monitor_TT.lib", fast = "views/monitor/thermal_droop_monitor_FF.lib" }
model = ["views/monitor/thermal_droop_monitor.v"]

# The flow's work folder, and the variant whose final database is judged: eco4, the fourth ECO round's
# output. The first round (variant eco) reads variant base, the routed database before it, and each later
# round the one before.
[vars]
flow = "build/flow"
variant = "eco4"

[files]
synth = "$flow/results/asap7/brunnera_sb/base/1_2_yosys.v"
odb = "$flow/results/asap7/brunnera_sb/$variant/6_final.odb"
gds = "$flow/results/asap7/brunnera_sb/$variant/6_final.gds"

# SCAN
# The scan flops replace the functional ones on the floorplan and the chains are stitched after global placement,
# so the netlists are compared with the shift enable held off. The scan ports stand in the RTL, outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement on the floorplan and chains stitched by location after global placement"

# PORTS THAT CARRY NOTHING
[[allow]]
what = "constant_output"
names = ["cmd_status[1]", "reg_bresp", "reg_rresp"]
reason = "the register port answers every access with OKAY, and cmd_status bit 1 is reserved at 0 (interface document, register port and command port)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
         "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wstrb[2]"]
reason = "no writable register field lies in write data bits 6, 7 and 16 to 30, and byte lane 2 holds none (interface document, registers)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.release_done", "u_rst_core.release_meta", "u_rst_core_port.release_done", "u_rst_core_port.release_meta"]
modes = ["func"]
reason = "asynchronous assertion, release through two-stage synchronizers on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg.release_done", "u_rst_reg.release_meta"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer on clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_monitor.droop_alarm", "u_monitor.strobe"]
reason = "the droop alarm is asynchronous and the strobe comes from the monitor's own 25 MHz clock; two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_monitor.reading"]
to = ["u_monif.mon_reading"]
reason = "the reading is stable from 5 ns before to 15 ns after the strobe edge and is loaded on the synchronized strobe"
