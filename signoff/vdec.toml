include = ["signoff/vdec.limits.toml", "signoff/vdec_sources.toml"]
design = "design.json"

# About 82,000 cells and ten SRAMs: every tool gets three times its usual time.
patience = 3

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

# PORTS
# Drivers and loads as the SDC sets them. The tester takes 8 ns of the 40 ns shift
# period on each side of the scan ports, and of every other port in shift.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n"]
reason = "Asynchronous resets, released through vdec_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["*completed_gray*", "*return_write_gray*"]
reason = "Gray-coded segment counts and return FIFO write pointer, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["*flush_request*", "*flush_want*", "*flush_acknowledge*", "*underflow_request*"]
reason = "Queue flush handshake levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["*update_request*", "*update_acknowledge*"]
reason = "Video timing update handshake levels, held until answered"

[[crossing]]
scheme = "qualified"
from = ["*return_entries*"]
reason = "Return FIFO words, read by the core only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["*active_timing*"]
reason = "Video timing registers without reset, loaded only at the core edge that raises the update request and held from the request until its acknowledge has returned, so no reset of either domain changes them while the pixel side may take them on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_vout.*"]
to = ["scan_out"]
modes = ["func"]
reason = "A scan chain may end on a pixel-side register. Its scan_out port is read only in shift, where every register runs on clk_core; in func the tester ignores it"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what = "constant_output"
names = ["st_data[5]", "st_data[6]", "st_data[7]", "st_data[8]", "st_data[9]", "st_data[10]", "st_data[11]", "st_data[12]", "st_data[13]", "st_data[14]", "st_data[30]", "st_data[31]"]
reason = "Status detail bits 14 to 5 are zero in every status word, and the two status codes (1 and 2) leave code bits 31 and 30 at zero"
