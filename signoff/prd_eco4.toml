include = "signoff/prd_eco4.limits.toml"
design = "build/eco4/src/design.json"
# a full-size block: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/eco4/flow/prd_synth.v"
odb = "build/eco4/flow/final.odb"
gds = "build/eco4/flow/final.gds"

# the ECO's views, committed by make eco4-views-commit and rebuilt by make eco4-views
[[rebuilt]]
committed = "views/eco4/prd.lef"
built = "build/eco4/views/prd.lef"

[[rebuilt]]
committed = "views/eco4/prd_*.lib"
built = "build/eco4/views/prd_*.lib"

# Release 1.4's routed database is the start. The splice (flow/eco_splice.tcl) removes the cells
# of the old cones of the changed registers that the routed netlist of 1.4 shows have no other load.
# Fill cells are not compared.
[frozen]
start = "build/eco3/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_186097_", "_186098_", "_186103_", "_186109_", "_186117_", "_186526_", "_186528_",
    "_186536_", "_186542_", "_187174_", "_189747_", "_189748_", "_189750_", "_189799_", "_189803_",
    "_189806_", "_189809_", "_189813_", "_189817_", "_189820_", "_189825_", "_189828_", "_189831_",
    "_204043_", "_204045_", "_204047_", "_204058_", "_228426_", "_228429_", "_228431_", "_228805_",
    "_228806_", "_228807_", "_228809_", "_228811_", "eco1_cell_31", "eco3_cell_14", "eco3_cell_15",
    "eco3_cell_2", "eco3_cell_22", "eco3_cell_23", "eco3_cell_26", "eco3_cell_27", "eco3_cell_29",
    "eco3_cell_3", "eco3_cell_30", "eco3_cell_32", "eco3_cell_33", "eco3_cell_34", "eco3_cell_35",
    "eco3_cell_36", "eco3_cell_37", "eco3_cell_39", "eco3_cell_4", "eco3_cell_40", "eco3_cell_41",
    "eco3_cell_42", "eco3_cell_43", "eco3_cell_44", "eco3_cell_45", "eco3_cell_46", "eco3_cell_47",
    "eco3_cell_49", "eco3_cell_50", "eco3_cell_51", "eco3_cell_52", "eco3_cell_53", "eco3_cell_54",
    "eco3_cell_55", "eco3_cell_56", "eco3_cell_57", "eco3_cell_6", "place28537"]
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

# Own targets of the ECO, bounded from the plan (build/eco4/flow/reports/eco4_plan.txt): 25
# endpoints change (acq_done, arm, run, tx_abort, u_seq.failed, five bits of u_seq.record_kind and
# u_seq.state[16] in the sequencer; rx_frame_end, the eleven bits of u_fft_rx.index, norm_valid and
# the gate input of the bin pipeline's clock gate in the FFT receiver), and their new cones need 75
# cells of the patched synthesis and one buffer that keeps u_seq.state[15] within the fanout limit,
# which also takes over its scan load. 94 nets of 1.4 are reused, and 90 nets of 1.4 in all are read
# by the new cells.
# cells_added: the 76 cells, and one repair buffer, delay cell or antenna diode for each of the 166
# nets that gain a pin (76 new nets and 90 nets of 1.4)
[[goal]]
figure = "cells_added"
max = 242

# cells_removed: the old cones hold at most as many cells as the new ones
[[goal]]
figure = "cells_removed"
max = 76

# cells_resized: repairs size only drivers on paths that the patch changed, at most one for each
# new cell
[[goal]]
figure = "cells_resized"
max = 76

# cells_moved: every cell of 1.4 is locked while the new cells are legalized, and a sized one that
# the legalizer moves is put back
[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the nets whose pins the splice changes (76 new, 90 that gain a load, the 25 old
# endpoint nets, the scan net of u_seq.state[15], and at most two inputs of each removed cell, 152),
# 344 in all, and the neighbours whose wires the detailed router moves, taken as 1.6 times that
# count as in ECO 3; repair buffers are bounded by the figures above and take their share
[[goal]]
figure = "nets_rerouted"
max = 550
