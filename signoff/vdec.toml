include = "signoff/vdec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/01_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
# One SDC serves both modes and picks its clocks and case analysis from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/vdec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/grade/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The SRAM Liberty asks 0.04 ns on its address and mask pins, which no kit cell meets (buf_16 gives 0.046 ns at ss). The pins are held to the SDC's 0.75 ns data limit instead."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the functional ones at placement and the chains are stitched there, so the RTL has the scan ports tied off."
