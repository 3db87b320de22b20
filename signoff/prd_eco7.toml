# release 1.8 has the RTL, limits and targets of release 1.7
include = "signoff/prd_eco6.limits.toml"
design = "build/eco7/src/design.json"
# a full-size block: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/eco7/flow/prd_synth.v"
odb = "build/eco7/flow/final.odb"
gds = "build/eco7/flow/final.gds"

# the ECO's views, committed by make eco7-views-commit and rebuilt by make eco7-views
[[rebuilt]]
committed = "views/eco7/prd.lef"
built = "build/eco7/views/prd.lef"

[[rebuilt]]
committed = "views/eco7/prd_*.lib"
built = "build/eco7/views/prd_*.lib"

# Release 1.7's routed database is the start. The ECO adds antenna diodes beside the SRAMs' inputs
# and beside the inputs that the SRAMs' outputs drive (flow/eco_diodes.tcl), and routes their nets
# again; it removes no cell. Fill cells are not compared.
[frozen]
start = "build/eco6/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/prd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; until then the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack", "u_cdc.req"]
reason = "the four-phase request and acknowledge of the register bridge, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cdc.apb_up", "u_cdc.core_up"]
reason = "each side's out-of-reset state, synchronized into the other side of the bridge, and the APB side's once more into the core domain by a synchronizer without reset, read only by the set of flush_owed and the load of flush_guard"

[[crossing]]
scheme = "qualified"
from = ["bridge_write", "bridge_addr", "bridge_wdata"]
to = ["req_write", "req_addr", "ref_wdata"]
reason = "request held by the APB side while req is high; the core takes it only after the synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["bridge_rdata", "u_cdc.resp_err_held"]
to = ["apb_prdata", "apb_pslverr"]
reason = "response held by the core side while ack is high; the APB side takes it only after the synchronized ack rises"

[[allow]]
what = "constant_output"
names = ["res_tdata[51]", "res_tdata[58]"]
reason = "no record type uses bits 51 and 58, which the interface defines as zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "smp_tdata[12]", "smp_tdata[13]", "smp_tdata[14]", "smp_tdata[15]", "smp_tdata[28]", "smp_tdata[29]", "smp_tdata[30]", "smp_tdata[31]"]
reason = "the interface ignores the byte offset of APB addresses and the bits of a sample beat beyond the 12-bit I and Q fields"

# release 1.1's goals
[[goal]]
figure = "power_mw"
max = 30.0

[[goal]]
figure = "clock_power_mw"
max = 12.0

[[goal]]
figure = "cell_area_um2"
max = 1200000

# Own targets of the ECO, bounded from the plan (build/eco7/flow/reports/eco7_plan.txt) before the
# build: 2,072 diodes, 1,704 beside the six SRAMs' inputs and 368 beside the inputs that their
# outputs drive, on 909 nets. No cell is removed, no register added.
# cells_added: sign-off counts no antenna diode as an added cell (a trial of this ECO on 1.1's
# database read 0 added for its 2,072 diodes), so the bound is one repair buffer or delay cell for
# each of the 909 nets that gain a diode
[[goal]]
figure = "cells_added"
max = 909

[[goal]]
figure = "cells_removed"
max = 0

# cells_resized: the repair sizes only drivers of the nets that gained a diode, and the timing stage
# cells on paths within 20 ps of zero; at most one for each of the 909 nets
[[goal]]
figure = "cells_resized"
max = 909

# cells_moved: every cell of 1.7 is locked while the diodes are placed, and a sized one that the
# legalizer moves is put back
[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the 909 nets that gain a diode; one net for each of the 909 repair cells that
# cells_added allows; and the neighbours whose wires the detailed router moves, taken as 1.6 times
# that count as in ECO 3 to ECO 6: 1.6 x 1,818
[[goal]]
figure = "nets_rerouted"
max = 2909
