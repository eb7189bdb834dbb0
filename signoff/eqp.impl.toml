# the full block takes several times the tools' usual time
patience = 4

# the ECO's database is signed off; -D stage=final judges the routed one before it
[vars]
stage = "eco"

[files]
synth = "build/eqp/synth/eqp.v"
odb = "build/eqp/$stage.odb"
gds = "build/eqp/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tests/models/sram_fault_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tests/models/sram_fault_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tests/models/sram_fault_models.sv"

# stream ports while the chains shift, as in the functional mode
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# the tester drives the register port from clk_core in both test modes
[[timing.port]]
name = ["reg_*"]
modes = ["shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en is low in functional use"

# the chip's TopMetal2 straps come down on five TopMetal1 taps a rail, as the power grid stage reports them
[power]
sources.VDD = [["TopMetal1", 446.520, 527.310], ["TopMetal1", 1246.520, 527.310], ["TopMetal1", 2096.520, 527.310], ["TopMetal1", 2946.520, 527.310], ["TopMetal1", 3796.520, 527.310]]
sources.VSS = [["TopMetal1", 421.520, 527.310], ["TopMetal1", 1271.520, 527.310], ["TopMetal1", 2121.520, 527.310], ["TopMetal1", 2971.520, 527.310], ["TopMetal1", 3771.520, 527.310]]

# register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reg_addr is a byte address of 32-bit registers, so bits 1 and 0 are ignored, and no register stores write data above bit 26 (the interface specification, register map)"
