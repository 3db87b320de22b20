# release 1.9 has the limits and targets of releases 1.7 and 1.8
include = "signoff/prd_eco6.limits.toml"
design = "build/eco8/src/design.json"
# a full-size block: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/eco8/flow/prd_synth.v"
odb = "build/eco8/flow/final.odb"
gds = "build/eco8/flow/final.gds"

# the ECO's views, committed by make eco8-views-commit and rebuilt by make eco8-views
[[rebuilt]]
committed = "views/eco8/prd.lef"
built = "build/eco8/views/prd.lef"

[[rebuilt]]
committed = "views/eco8/prd_*.lib"
built = "build/eco8/views/prd_*.lib"

# Release 1.8's routed database is the start. The splice (flow/eco_splice.tcl) adds the two
# flip-flops of the core domain's synchronizer of apb_rst_n on clock leaf
# clknet_leaf_40_core_clk_regs, which the clock tree's comparison excepts, and the new cones of
# flush_owed and flush_guard, and removes the 43 cells of their old cones (all of ECO 6) that the
# routed netlist of 1.8 shows have no other load, which the placement's comparison excepts. Fill
# cells are not compared.
[frozen]
start = "build/eco7/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_apb_reset_core.stage1$_DFF_P_", "u_apb_reset_core.stage2$_DFF_P_", "eco6_cell_42", "eco6_cell_43", "eco6_cell_44", "eco6_cell_48", "eco6_cell_49", "eco6_cell_50", "eco6_cell_51", "eco6_cell_52", "eco6_cell_53", "eco6_cell_55", "eco6_cell_56", "eco6_cell_57", "eco6_cell_58", "eco6_cell_59", "eco6_cell_60", "eco6_cell_61", "eco6_cell_62", "eco6_cell_63", "eco6_cell_64", "eco6_cell_65", "eco6_cell_66", "eco6_cell_67", "eco6_cell_68", "eco6_cell_69", "eco6_cell_70", "eco6_cell_71", "eco6_cell_72", "eco6_cell_73", "eco6_cell_74", "eco6_cell_75", "eco6_cell_76", "eco6_cell_77", "eco6_cell_78", "eco6_cell_80", "eco6_cell_81", "eco6_cell_82", "eco6_cell_85", "eco6_cell_88", "eco6_cell_92", "eco6_cell_93", "eco6_cell_94", "eco6_cell_95", "eco6_cell_96"]
reason = "the two new flip-flops, which add sinks to the clock tree, and the cells of the old cones of flush_owed and flush_guard, left without a load by the new cones"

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
reason = "each reset pin is asynchronous and enters the two-stage synchronizer of its own domain, and apb_rst_n also a second one in the core domain, without reset, read only by the set of flush_owed and the load of flush_guard"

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

# Own targets of the ECO, bounded from the plan (build/eco8/flow/reports/eco8_plan.txt) and from
# the splice's first steps run on 1.8's database without routing or saving, before the build:
# fifteen register inputs change (flush_owed/D and the fourteen bits of flush_guard) and two
# registers are added (u_apb_reset_core.stage1 and stage2), which with the new cones need 59 cells
# of the patched synthesis, a tie cell among them, each with a new net. The new cells read nets of
# 1.8 in 38 places, and the splice changes the pins of 47 nets of 1.8 in all: those that the new
# cells read, among them the clock leaf, the scan enable and the scan input taken over, and the
# nets of the old cones that keep other loads. It removes 43 cells, each with its output net.
# cells_added: the 59 cells; one repair buffer, delay cell or antenna diode for each of the 106
# nets that gain a pin (59 new nets and 47 nets of 1.8); and one buffer for each of those 106 nets
# for the repair's splitting of spliced wires over 200 um, as in ECO 6
[[goal]]
figure = "cells_added"
max = 271

# cells_removed: the 43 cells of the old cones that load nothing else
[[goal]]
figure = "cells_removed"
max = 43

# cells_resized: repairs size only drivers on paths that the patch changed, and the timing stage
# cells on the paths that the rerouting moved within 20 ps of zero, at most one for each new cell
[[goal]]
figure = "cells_resized"
max = 59

# cells_moved: every cell of 1.8 is locked while the new cells are legalized, and a sized one that
# the legalizer moves is put back
[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the 106 nets whose pins the splice changes; one net for each of the 212 repair
# cells that cells_added allows; and the neighbours whose wires the detailed router moves, taken as
# 1.6 times that count as in ECO 3 to ECO 7: 1.6 x 318
[[goal]]
figure = "nets_rerouted"
max = 509
