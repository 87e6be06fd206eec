include = ["signoff/gfe_1g25_eco2.limits.toml", "signoff/gfe.bumps.toml"]
# Release 1.5: the transmit hold, made as a metal-only ECO on the grade's 1.4 final database. The design
# description, RTL, bench and cases are the patched copies that make writes under build/gfe_1g25_eco2/src.
design = "build/gfe_1g25_eco2/design.json"

[files]
synth = "build/gfe_1g25_eco2/synth/gfe.v"
def = "build/gfe_1g25_eco2/7_eco.def"
gds = "build/gfe_1g25_eco2/7_eco.gds"

# FROZEN LAYOUT
# Only spare cells and wires change. The grid's rails on M1 and M2 and its straps on M5 to M7 share their
# layers with the ECO's own wires, so only the layers that carry nothing but power are compared; the
# rest of the grid is judged by the base layers, LVS and the drop.
[frozen]
start = "build/gfe_1g25/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_69_sdf_0"]
reason = "the spare flop that holds TX_CONTROL.hold leaves its tie for a leaf of the ungated clk_core tree beside the encoder, the tree's one new sink"

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# HAND-OFF VIEWS
# make signoff_eco2_views writes them from the ECO's layout, and make eco2_views copies the models into
# views/gfe_1g25_eco2/. A metal-only change leaves the abstract as it was, so it is held to the one of 1.1.
[[rebuilt]]
committed = "views/gfe.lef"
built = "build/gfe_1g25_eco2/handoff/gfe.lef"

[[rebuilt]]
committed = "views/gfe_1g25_eco2/gfe_*.lib"
built = "build/gfe_1g25_eco2/handoff/gfe_*.lib"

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
# The constraints take the grade's clk_core period in ps from CLK_CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/gfe_func.sdc"]
vars = { CLK_CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/gfe_shift.sdc"]
vars = { CLK_CORE_PERIOD = "800" }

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
reason = "each asynchronous reset pin feeds only the first stage of its own gfe_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_otn_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode the reset pins still reach only their synchronizers, which shift through their own scan inputs"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONFIG holds 14 bits and STATUS takes only bit 2 (write 1 to clear); the register map ignores write data bits 14 to 31"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

# POWER
# The bump sources are written from the layout into gfe.bumps.toml by signoff/bumps.py.
[power]
workload = "test=workload"

# FAULTS
# Faults of the transmit hold, each of which the patched bench must catch. The hold acting one cycle late
# differs at the ports only inside the window that the interface note leaves open, so the encoder's
# assertion of the exact cycle catches it. The copy of the project that a fault runs in takes built files
# over 1 MB only when named, so the large case files of the patched bench are listed.
[[fault]]
patch = "tests/cases/eco2_fault_hold_ignored.patch"
fails = "bench"
needs = ["build/gfe_1g25_eco2/src/tests/cases/chec_odu.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_frames.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/eco2_fault_late.patch"
fails = "bench"
needs = ["build/gfe_1g25_eco2/src/tests/cases/chec_odu.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_frames.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/eco2_fault_read_bit.patch"
fails = "bench"
needs = ["build/gfe_1g25_eco2/src/tests/cases/chec_odu.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_frames.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/eco2_fault_core_reset_kept.patch"
fails = "bench"
needs = ["build/gfe_1g25_eco2/src/tests/cases/chec_odu.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_frames.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/eco2_fault_stops_in_flight.patch"
fails = "bench"
needs = ["build/gfe_1g25_eco2/src/tests/cases/chec_odu.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_frames.hex", "build/gfe_1g25_eco2/src/tests/cases/workload_odu.hex"]
