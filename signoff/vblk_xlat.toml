include = "signoff/vblk_xlat.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vblk_xlat.v"
def = "build/flow/9_final.def"
gds = "build/flow/vblk_xlat.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The block keeps half of the 3% drop, because the chip's grid adds its own.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcie_rst_n"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cqe_crossing.u_fifo.write_gray", "u_cqe_crossing.u_fifo.read_gray",
        "u_prp_read.u_request_crossing.write_gray",
        "u_prp_read.u_data_crossing.write_gray", "u_prp_read.u_data_crossing.read_gray",
        "u_sq_buffer.u_egress.write_gray", "u_sq_buffer.u_egress.read_gray"]
reason = "Gray pointers of the four crossing FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_req", "u_reset.core_ack", "u_reset.pcie_req", "u_reset.pcie_ack"]
reason = "flush request and acknowledge of each domain, crossing as one 2-bit value taken when two samples agree"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.pcie_epoch"]
reason = "the epoch changes only while the core domain flushes and is copied after the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cqe_crossing.u_fifo.g_entry*", "u_prp_read.u_request_crossing.g_entry*",
        "u_prp_read.u_data_crossing.g_entry*", "u_sq_buffer.u_egress.g_entry*"]
reason = "FIFO words, read only after the synchronized write pointer shows them"
