include = "signoff/prd_eco1.limits.toml"
design = "build/eco/src/design.json"
# a full-size block: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/eco/flow/prd_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# the ECO's views, committed by make eco1-views-commit and rebuilt by make eco1-views
[[rebuilt]]
committed = "views/eco1/prd.lef"
built = "build/eco/views/prd.lef"

[[rebuilt]]
committed = "views/eco1/prd_*.lib"
built = "build/eco/views/prd_*.lib"

# Release 1.1's routed database is the start. The splice (flow/eco1.tcl) removes the cells that
# drove only the old cones of the changed registers. Fill cells are not compared.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_185866_", "_185899_", "_185901_", "_200176_", "_224122_", "_224129_", "_224215_", "_224216_", "_224218_", "_224363_", "_224365_"]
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

# Own targets of the ECO, bounded from the plan before the ECO was run: five registers change
# (u_seq.failed, u_seq.cancelled, u_seq.record_kind[1], record_data[0] and
# u_front.u_smp_in.overflow_pending), and their new cones need 40 cells of the patched synthesis,
# with 47 nets of 1.1 reused.
# cells_added: the 40 cells of the cones, and one repair buffer, delay cell or antenna diode for
# each of them
[[goal]]
figure = "cells_added"
max = 80

# cells_removed: the old cones hold at most as many cells as the new ones
[[goal]]
figure = "cells_removed"
max = 40

# cells_resized: repairs size only drivers on paths that the patch changed, at most one for each
# new cell
[[goal]]
figure = "cells_resized"
max = 40

# cells_moved: every cell of 1.1 is locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the 40 new nets, the 47 reused nets that gain a load, the five old D nets, up
# to four input nets of each removed cell, and the nets of repair cells
[[goal]]
figure = "nets_rerouted"
max = 160
