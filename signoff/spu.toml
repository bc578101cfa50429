include = "signoff/spu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/spu.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spu_func.sdc"]
# the 75 MHz grade's core period (specification, section Speed grades)
vars = { CORE_PERIOD_NS = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/spu_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after the floorplan and stitched after global placement"

# lockup latches where a chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds the scan data of the launching domain for half a cycle where a chain crosses into another clock domain"

# memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the memory view limits address and mask slew to 0.04 ns, its highest characterised point, which no cell can drive across the block, so these pins are held to the 0.5 ns of the constraints"

# ports
# the chip drives each pin from a buffer at the block edge and each clock from
# a clock buffer, and each output sees one buffer input and a short stub
[[timing.port]]
name = ["core_clk", "host_clk", "cam_clk*"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# shift: the functional ports carry nothing that is captured, and keep their
# functional budgets against the test clock so that none is left untimed
[[timing.port]]
name = ["cam_data*", "cam_valid*", "cam_line*", "cam_frame*", "cam_parity*"]
modes = ["shift"]
input_ns = [0.0, 32.0]

[[timing.port]]
name = ["stamp_*"]
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["guide_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports: shift budgets of the test clock, kept in func too so that the
# chains' ends are never left untimed
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 10.0]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_camera[*].u_fifo.write_gray", "g_camera[*].u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.host_done"]
reason = "request and done levels of the four-phase register handshake, each held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n", "cam_rst_n*"]
modes = ["func"]
reason = "asynchronous reset inputs, each reaching a domain only through a two-stage synchroniser of that domain that clears at once and releases at a clock edge"

[[crossing]]
scheme = "reset"
from = ["g_camera[*].u_read_reset.*", "u_core_reset.second"]
to = ["g_camera[*].u_fifo.u_write_open.*"]
modes = ["func"]
reason = "the read side's reset (the core reset's synchroniser) and its clear (the camera reset's synchroniser on core_clk) clear the write side's open flag at once, and their release reaches the write side through its two stages; the read side's open flag takes only the read side's own reset and clear, so the write side's reset crosses to it no more"

[[crossing]]
scheme = "qualified"
from = ["g_camera[*].u_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read only once the synchronised write pointer shows them and not written again before the read pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
to = ["u_reg_file.access_write", "u_reg_file.access_address", "u_reg_file.access_wdata"]
modes = ["func"]
reason = "held by the host from before the request rises until the acknowledge, and captured when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.host_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held by the core while done is high, and captured when the synchronised done rises"
