include = "signoff/prd_eco6.limits.toml"
design = "build/eco6/src/design.json"
# a full-size block: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/eco6/flow/prd_synth.v"
odb = "build/eco6/flow/final.odb"
gds = "build/eco6/flow/final.gds"

# the ECO's views, committed by make eco6-views-commit and rebuilt by make eco6-views
[[rebuilt]]
committed = "views/eco6/prd.lef"
built = "build/eco6/views/prd.lef"

[[rebuilt]]
committed = "views/eco6/prd_*.lib"
built = "build/eco6/views/prd_*.lib"

# Release 1.6's routed database is the start. The splice (flow/eco_splice.tcl) removes the cells
# of the old cone of flush_owed that the routed netlist of 1.6 shows have no other load, and adds
# the fourteen flip-flops of flush_guard on clock leaves of 1.6, which the clock tree's comparison
# excepts, as it excepts the buffer of the leaf that takes four of them, which the repair sized up
# in place (build/eco6/flow/logs/eco6_repair.log). Fill cells are not compared.
[frozen]
start = "build/eco5/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["clkbuf_leaf_3_core_clk_regs", "eco5_cell_10", "eco5_cell_2", "eco5_cell_4", "wire37855", "wire37858", "wire37859", "wire37860", "wire37861", "wire37862", "wire37863", "wire37864", "wire37865", "wire37866", "wire37867", "wire37905", "wire37906", "wire37907", "flush_guard\\[0\\]$_SDFFE_PP0P_", "flush_guard\\[1\\]$_SDFFE_PP0P_", "flush_guard\\[2\\]$_SDFFE_PP0P_", "flush_guard\\[3\\]$_SDFFE_PP0P_", "flush_guard\\[4\\]$_SDFFE_PP1P_", "flush_guard\\[5\\]$_SDFFE_PP1P_", "flush_guard\\[6\\]$_SDFFE_PP0P_", "flush_guard\\[7\\]$_SDFFE_PP1P_", "flush_guard\\[8\\]$_SDFFE_PP0P_", "flush_guard\\[9\\]$_SDFFE_PP1P_", "flush_guard\\[10\\]$_SDFFE_PP1P_", "flush_guard\\[11\\]$_SDFFE_PP0P_", "flush_guard\\[12\\]$_SDFFE_PP1P_", "flush_guard\\[13\\]$_SDFFE_PP1P_"]
reason = "cells of the old cone of flush_owed, left without a load by the new cone; the fourteen new flip-flops, which add sinks to the clock tree; and the buffer of clock leaf clknet_leaf_3_core_clk_regs, which the repair sized from buf_4 to buf_8 in place because its output was over a limit of the repair's check once it drove four of the new flip-flops besides its four sinks of 1.6"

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

# Own targets of the ECO, bounded from the plan (build/eco6/flow/reports/eco6_plan.txt) before the
# build: one register input changes (flush_owed/D) and fourteen registers are added (flush_guard),
# which with their cones need 96 cells of the patched synthesis, a tie cell among them, each with
# a new net. 14 nets of 1.6 are reused, and 20 nets of 1.6 in all are read by the new cells, the
# four clock leaves, three scan enables and the scan input taken over among them. The scan input of
# u_fft_rx.port_ready moves onto the last new flip-flop.
# cells_added: the 96 cells; one repair buffer, delay cell or antenna diode for each of the 116
# nets that gain a pin (96 new nets and 20 nets of 1.6); and one buffer for each of the 162 nets
# whose pins the splice changes (below), for the repair's splitting of spliced wires over 200 um,
# since R19's build of 1.6 split its spliced wires with 81 buffers for 105 such nets.
[[goal]]
figure = "cells_added"
max = 374

# cells_removed: the cells of flush_owed/D's fan-in cone in 1.6's routed netlist whose outputs load
# nothing outside that cone: five cells of ECO 5 and 17 of its repair buffers, 22
[[goal]]
figure = "cells_removed"
max = 22

# cells_resized: repairs size only drivers on paths that the patch changed, and the timing stage
# cells on the paths that the rerouting moved within 20 ps of zero, at most one for each new cell
[[goal]]
figure = "cells_resized"
max = 96

# cells_moved: every cell of 1.6 is locked while the new cells are legalized, and a sized one that
# the legalizer moves is put back
[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the nets whose pins the splice changes (96 new, 20 that gain a load, the two old
# endpoint nets, and at most two inputs of each removed cell, 44), 162 in all; one net for each of
# the 278 repair cells that cells_added allows (116 and 162); and the neighbours whose wires the
# detailed router moves, taken as 1.6 times that count as in ECO 3 to ECO 5: 1.6 x 440.
[[goal]]
figure = "nets_rerouted"
max = 704
