include = ["signoff/gfe_sq.limits.toml", "signoff/gfe_sq.bumps.toml"]
# Release 1.7: the square derivative, the delivered level. The function of release 1.5 with the mends of
# release 1.7, from the patched copies that make writes under build/gfe_sq/src, laid out in a square outline
# with clk_core at 888.9 ps. Its design description is that of 1.5 with clk_core at 0.8889 ns, and its bench
# that of 1.5 with a hold sweep and the port tests of 1.7 more.
design = "build/gfe_sq/design.json"

[files]
synth = "build/gfe_sq/synth/gfe.v"
def = "build/gfe_sq/6_final.def"
gds = "build/gfe_sq/6_final.gds"

# HAND-OFF VIEWS
# make signoff_sq_views writes them from the derivative's final layout, and make sq_views copies the abstract
# and the models into views/gfe_sq/.
[[rebuilt]]
committed = "views/gfe_sq/gfe.lef"
built = "build/gfe_sq/handoff/gfe.lef"

[[rebuilt]]
committed = "views/gfe_sq/gfe_*.lib"
built = "build/gfe_sq/handoff/gfe_*.lib"

# MACROS
# The kit ships no model for the 64x28 SRAM and a faulty one for the register file, so all three use our own.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gfe_shift.sdc"]

# INPUT FIFO CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.wr_ptr[5]", "u_input_fifo.wr_gray_low", "u_input_fifo.rd_ptr[5]", "u_input_fifo.rd_gray_low"]
reason = "Gray write and read pointers, each bit straight from its register into gfe_sync2; the top bit is the binary count's own"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.u_clear.reset_pending", "u_input_fifo.u_clear.clear_ack", "u_input_fifo.u_clear.clear_req"]
reason = "levels of the four-phase clearing handshake, each held until the far side answers"

# REGISTER PORT CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_req", "u_regs.u_core.access_ack"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "held from request to acknowledge, and captured by a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.access_rdata"]
reason = "held from acknowledge until the request falls, and loaded into reg_rdata only once the synchronized acknowledge is seen"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_otn_n", "rst_reg_n"]
modes = ["func"]
reason = "each asynchronous reset pin feeds only the clears of the two flops of its own gfe_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_otn_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode the reset pins still reach only their synchronizers, whose flops are on no chain"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONFIG holds 14 bits, STATUS takes only bit 2 (write 1 to clear) and TX_CONTROL only bit 7; the register map ignores write data bits 14 to 31"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

# POWER
# The bump sources are written from the floorplan into gfe_sq.bumps.toml by signoff/bumps.py.
[power]
workload = "test=workload"

# FAULTS
# The faults of the latched loss of SYNC (release 1.2), of the transmit hold (release 1.5), of the defects
# mended in release 1.7, of the output queue that release 1.8 replaced and of the UPI that STATUS takes from
# a client management frame on byte 16 of a word, each of which the derivative's bench must catch, planted
# in its copy of the sources. The copy of the project that a fault runs in takes built files over 1 MB only
# when named, so the large case files of the bench are listed.
[[fault]]
patch = "tests/cases/sq_fault_early_set.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_clear_wins.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_hold_ignored.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_late.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_read_bit.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_core_reset_kept.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_stops_in_flight.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_buffer_wrap.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_tail_refused.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_full_before_fcs.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_path_queue.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_reset_sampled.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_ack_ungated.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_short_unknown.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_one_event.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_cut_uncounted.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/sq_fault_cmf_upi_half.patch"
fails = "bench"
needs = ["build/gfe_sq/src/tests/cases/chec_odu.hex", "build/gfe_sq/src/tests/cases/workload_frames.hex", "build/gfe_sq/src/tests/cases/workload_odu.hex"]
