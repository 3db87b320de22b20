include = "signoff/prd_eco3.limits.toml"
design = "build/eco3/src/design.json"
# a full-size block: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/eco3/flow/prd_synth.v"
odb = "build/eco3/flow/final.odb"
gds = "build/eco3/flow/final.gds"

# the ECO's views, committed by make eco3-views-commit and rebuilt by make eco3-views
[[rebuilt]]
committed = "views/eco3/prd.lef"
built = "build/eco3/views/prd.lef"

[[rebuilt]]
committed = "views/eco3/prd_*.lib"
built = "build/eco3/views/prd_*.lib"

# Release 1.3's routed database is the start. The splice (flow/eco_splice.tcl) removes the cells
# of the old cones of the changed registers that the routed netlist of 1.3 shows have no other load.
# Fill cells are not compared.
[frozen]
start = "build/eco2/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_185883_", "_185885_", "_185893_", "_185895_", "_185897_", "_186710_", "_187176_",
    "_187179_", "_188045_", "_188046_", "_188053_", "_188055_", "_188448_", "_188456_", "_188463_",
    "_188466_", "eco1_cell_20", "eco1_cell_21", "eco1_cell_22", "eco1_cell_32", "eco1_cell_33",
    "eco1_cell_34", "eco1_cell_35", "eco1_cell_36", "eco1_cell_37", "eco1_cell_38", "eco1_cell_39",
    "eco1_cell_40"]
reason = "cells of the old cones of the changed registers, left without a load by the new cones"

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
reason = "each side's out-of-reset state, synchronized into the other side of the bridge"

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

# Own targets of the ECO, bounded from the plan (build/eco3/flow/reports/eco3_plan.txt) before the
# ECO was run: nine register inputs of the sequencer change (acq_done, tx_abort, u_seq.failed, five
# bits of u_seq.record_kind and u_seq.state[4]), and their new cones need 58 cells of the patched
# synthesis and one buffer that keeps u_seq.state[2] within the fanout limit, with 53 nets of 1.3
# reused and 57 nets of 1.3 in all read by the new cells.
# cells_added: the 59 cells, and one repair buffer, delay cell or antenna diode for each of the 116
# nets that gain a pin (59 new nets and 57 nets of 1.3)
[[goal]]
figure = "cells_added"
max = 175

# cells_removed: the old cones hold at most as many cells as the new ones
[[goal]]
figure = "cells_removed"
max = 59

# cells_resized: repairs size only drivers on paths that the patch changed, at most one for each
# new cell
[[goal]]
figure = "cells_resized"
max = 59

# cells_moved: every cell of 1.3 is locked while the new cells are legalized, and a sized one that
# the legalizer moves is put back
[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the nets whose pins the splice changes (59 new, 57 that gain a load, the nine old
# D nets, and at most two inputs of each removed cell, 118), and the neighbours whose wires the
# detailed router moves, which made sign-off's count 1.6 times the ECO's own in ECO 1 (158
# against 99); repairs are bounded by the figures above and take their share of this margin
[[goal]]
figure = "nets_rerouted"
max = 390
