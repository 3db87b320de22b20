include = "signoff/prd_eco2.limits.toml"
design = "build/eco2/src/design.json"
# a full-size block: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/eco2/flow/prd_synth.v"
odb = "build/eco2/flow/final.odb"
gds = "build/eco2/flow/final.gds"

# the ECO's views, committed by make eco2-views-commit and rebuilt by make eco2-views
[[rebuilt]]
committed = "views/eco2/prd.lef"
built = "build/eco2/views/prd.lef"

[[rebuilt]]
committed = "views/eco2/prd_*.lib"
built = "build/eco2/views/prd_*.lib"

# Release 1.2's routed database is the start. The splice (flow/eco_splice.tcl) removes the cell
# that drove only the old cone of u_front.u_hist.overrun_pending (the NOR3 on its D net), which the
# routed netlist of 1.2 shows has no other load. Fill cells are not compared.
[frozen]
start = "build/eco/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_222390_"]
reason = "the cell of the old cone of the changed register, left without a load by the new cone"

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

# Own targets of the ECO, bounded from the plan (build/eco2/flow/reports/eco2_plan.txt) before the
# ECO was run: one register changes (u_front.u_hist.overrun_pending), and its new cone needs two
# cells of the patched synthesis (a21oi_1, nor3_1) with four nets of 1.2 reused and run read.
# cells_added: the two cells of the cone, and one repair buffer, delay cell or antenna diode for
# each of the seven nets that gain a pin (the two new nets, the four reused nets and run)
[[goal]]
figure = "cells_added"
max = 9

# cells_removed: the old cone holds at most as many cells as the new one
[[goal]]
figure = "cells_removed"
max = 2

# cells_resized: repairs size only drivers on paths that the patch changed, at most one for each
# new cell
[[goal]]
figure = "cells_resized"
max = 2

# cells_moved: every cell of 1.2 is locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the nine nets whose pins the splice changes (two new, five that gain a load, two
# inputs of the removed cell that lose one), up to 22 nets of repair cells (two for each added
# cell, four for each resized one), and the neighbours whose wires the detailed router moves,
# which made sign-off's count 1.6 times the ECO's own in ECO 1 (158 against 99)
[[goal]]
figure = "nets_rerouted"
max = 50
