include = "signoff/prd_eco5.limits.toml"
design = "build/eco5/src/design.json"
# a full-size block: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/eco5/flow/prd_synth.v"
odb = "build/eco5/flow/final.odb"
gds = "build/eco5/flow/final.gds"

# the ECO's views, committed by make eco5-views-commit and rebuilt by make eco5-views
[[rebuilt]]
committed = "views/eco5/prd.lef"
built = "build/eco5/views/prd.lef"

[[rebuilt]]
committed = "views/eco5/prd_*.lib"
built = "build/eco5/views/prd_*.lib"

# Release 1.5's routed database is the start. The splice (flow/eco_splice.tcl) removes the cells
# of the old cones of the changed registers that the routed netlist of 1.5 shows have no other load,
# and adds three flip-flops on clock leaves of 1.5, which the clock tree's comparison excepts.
# Fill cells are not compared.
[frozen]
start = "build/eco4/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_188152_", "_188154_", "_188475_", "_188477_", "_188479_", "_199508_", "_199509_", "flush_owed$_SDFF_PP0_", "u_cdc.u_apb_up_core.stage1$_DFF_P_", "u_cdc.u_apb_up_core.stage2$_DFF_P_"]
reason = "cells of the old cones of the changed registers, left without a load by the new cones, and the three new flip-flops, which add sinks to the clock tree"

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
reason = "each side's out-of-reset state, synchronized into the other side of the bridge, and the APB side's once more into the core domain by a synchronizer without reset, read only by the reset of flush_owed"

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

# Own targets of the ECO, bounded from the plan (build/eco5/flow/reports/eco5_plan.txt) before the
# build: three register inputs change (bit 0 of u_front.u_fft_tx.length, u_seq.state[6] and
# u_seq.state[11]), and three registers are added (flush_owed and the two stages of
# u_cdc.u_apb_up_core), which with their cones and the old cones' replacements need 22 cells of the
# patched synthesis, a tie cell among them. 29 nets of 1.5 are reused, and 36 nets of 1.5 in all
# are read by the new cells, the clock leaves and scan enables of the new registers and the scan
# inputs that they take over among them.
# R19's build missed cells_added and nets_rerouted; both misses are listed in signoff/pending.
# cells_added: the 22 cells, and one repair buffer, delay cell or antenna diode for each of the 58
# nets that gain a pin (22 new nets and 36 nets of 1.5)
[[goal]]
figure = "cells_added"
max = 80

# cells_removed: the old cones hold at most as many cells as the new ones
[[goal]]
figure = "cells_removed"
max = 22

# cells_resized: repairs size only drivers on paths that the patch changed, at most one for each
# new cell
[[goal]]
figure = "cells_resized"
max = 22

# cells_moved: every cell of 1.5 is locked while the new cells are legalized, and a sized one that
# the legalizer moves is put back
[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the nets whose pins the splice changes (22 new, 36 that gain a load, the three
# old endpoint nets, and at most two inputs of each removed cell, 44), 105 in all, and the
# neighbours whose wires the detailed router moves, taken as 1.6 times that count as in ECO 3 and
# ECO 4; repair buffers are bounded by the figures above and take their share
[[goal]]
figure = "nets_rerouted"
max = 168
