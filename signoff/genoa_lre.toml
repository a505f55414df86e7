include = "signoff/genoa_lre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/genoa_lre/synth/genoa_lre.v"
def = "build/genoa_lre/final/genoa_lre.def"
gds = "build/genoa_lre/final/genoa_lre.gds"

[[mode]]
name = "func"
sdc = ["constraints/genoa_lre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/genoa_lre_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite signals that a slave answering single word transfers has no use for; IDLE and BUSY get the same zero-wait OKAY"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive; these pins are held to the constraints' 0.5 ns instead"
