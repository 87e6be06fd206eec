include = ["signoff/gfe_eco1.limits.toml", "signoff/gfe.bumps.toml"]
# Release 1.2: the latched loss of SYNC, made as an ECO on the 1.1 final database. The design description,
# RTL, bench and cases are the patched copies that make writes under build/gfe_eco1/src.
design = "build/gfe_eco1/design.json"

[files]
synth = "build/gfe_eco1/synth/gfe.v"
def = "build/gfe_eco1/7_eco.def"
gds = "build/gfe_eco1/7_eco.gds"

# FROZEN LAYOUT
# The ECO starts from the 1.1 final database, which make rebuilds with the unchanged flow. Logic and the
# netlist change by design (thirteen cells of the latched loss of SYNC), so they are not kept. The ECO
# takes out the fill under each new cell and fills the gaps again; the command counts no fill cell in
# placement or in its figures, and fails an except name that matches no change, so the fill is not
# listed.
[frozen]
start = "build/gfe/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.u_core.sync_lost"]
reason = "the flop of the latched loss of SYNC is the one new sink of the clk_core tree, on a leaf of the register unit"

# ECO GOALS
# Counted on cells other than fill.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 300

# HAND-OFF VIEWS
# make signoff_eco1_views writes them from the ECO's layout, and make eco1_views copies the models into
# views/gfe_eco1/. The ECO must leave the abstract as it was, so it is held to the one of 1.1.
[[rebuilt]]
committed = "views/gfe.lef"
built = "build/gfe_eco1/handoff/gfe.lef"

[[rebuilt]]
committed = "views/gfe_eco1/gfe_*.lib"
built = "build/gfe_eco1/handoff/gfe_*.lib"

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
# The two faults of the latched loss of SYNC that differ at the ports only inside the window where a
# read may take either value. The register unit's assertions catch them in the bench. The copy of the
# project that a fault runs in takes built files over 1 MB only when named, so the large case files of
# the patched bench are listed.
[[fault]]
patch = "tests/cases/eco1_fault_early_set.patch"
fails = "bench"
needs = ["build/gfe_eco1/src/tests/cases/chec_odu.hex", "build/gfe_eco1/src/tests/cases/workload_frames.hex", "build/gfe_eco1/src/tests/cases/workload_odu.hex"]

[[fault]]
patch = "tests/cases/eco1_fault_clear_wins.patch"
fails = "bench"
needs = ["build/gfe_eco1/src/tests/cases/chec_odu.hex", "build/gfe_eco1/src/tests/cases/workload_frames.hex", "build/gfe_eco1/src/tests/cases/workload_odu.hex"]

