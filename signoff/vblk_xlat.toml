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

# The chip's flat timing reads hold inside a hardened block 4 to 6 ps worse than the block alone.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cqe_tdata[0]", "cqe_tdata[1]", "cqe_tdata[2]", "cqe_tdata[3]", "cqe_tdata[4]",
         "cqe_tdata[5]", "cqe_tdata[6]", "cqe_tdata[7]", "cqe_tdata[8]", "cqe_tdata[9]",
         "cqe_tdata[10]", "cqe_tdata[11]", "cqe_tdata[12]", "cqe_tdata[13]", "cqe_tdata[14]",
         "cqe_tdata[15]", "cqe_tdata[16]", "cqe_tdata[17]", "cqe_tdata[18]", "cqe_tdata[19]",
         "cqe_tdata[20]", "cqe_tdata[21]", "cqe_tdata[22]", "cqe_tdata[23]", "cqe_tdata[24]",
         "cqe_tdata[25]", "cqe_tdata[26]", "cqe_tdata[27]", "cqe_tdata[28]", "cqe_tdata[29]",
         "cqe_tdata[30]", "cqe_tdata[31]", "cqe_tdata[32]", "cqe_tdata[33]", "cqe_tdata[34]",
         "cqe_tdata[35]", "cqe_tdata[36]", "cqe_tdata[37]", "cqe_tdata[38]", "cqe_tdata[39]",
         "cqe_tdata[40]", "cqe_tdata[41]", "cqe_tdata[42]", "cqe_tdata[43]", "cqe_tdata[44]",
         "cqe_tdata[45]", "cqe_tdata[46]", "cqe_tdata[47]", "cqe_tdata[48]", "cqe_tdata[49]",
         "cqe_tdata[50]", "cqe_tdata[51]", "cqe_tdata[52]", "cqe_tdata[53]", "cqe_tdata[54]",
         "cqe_tdata[55]", "cqe_tdata[56]", "cqe_tdata[57]", "cqe_tdata[58]", "cqe_tdata[59]",
         "cqe_tdata[60]", "cqe_tdata[61]", "cqe_tdata[62]", "cqe_tdata[63]", "prp_araddr[21]",
         "prp_araddr[22]", "prp_araddr[23]", "prp_araddr[24]", "prp_araddr[25]", "prp_araddr[26]",
         "prp_araddr[27]", "prp_araddr[28]", "prp_araddr[29]", "prp_araddr[30]", "prp_araddr[31]",
         "prp_araddr[32]", "prp_araddr[33]", "prp_araddr[34]", "prp_araddr[35]", "prp_araddr[36]",
         "prp_araddr[37]", "prp_araddr[38]", "prp_araddr[39]", "prp_araddr[40]", "prp_araddr[41]",
         "prp_araddr[42]", "prp_araddr[43]", "prp_araddr[44]", "prp_araddr[45]", "prp_araddr[46]",
         "prp_araddr[47]", "prp_araddr[48]", "prp_araddr[49]", "prp_araddr[50]", "prp_araddr[51]",
         "prp_araddr[52]", "prp_araddr[53]", "prp_araddr[54]", "prp_araddr[55]", "prp_araddr[56]",
         "prp_araddr[57]", "prp_araddr[58]", "prp_araddr[59]", "prp_araddr[60]", "prp_araddr[61]",
         "prp_araddr[62]", "prp_araddr[63]"]
reason = "dwords 0 and 1 of a completion entry and address bits 63:21 of a list read are not used: the port contract names only the CID and status of a completion, and bits 63:21 of a list address are decoded by the interconnect"

# HAND-OFF VIEWS
# make views copies these from the hand-off, and each names make handoff as its generator.
[[rebuilt]]
committed = "views/vblk_xlat.lef"
built = "build/handoff/vblk_xlat.lef"

[[rebuilt]]
committed = "views/vblk_xlat_pins.txt"
built = "build/handoff/vblk_xlat_pins.txt"

[[rebuilt]]
committed = "views/vblk_xlat_ss.lib"
built = "build/handoff/vblk_xlat_ss.lib"

[[rebuilt]]
committed = "views/vblk_xlat_tt.lib"
built = "build/handoff/vblk_xlat_tt.lib"

[[rebuilt]]
committed = "views/vblk_xlat_ff.lib"
built = "build/handoff/vblk_xlat_ff.lib"
