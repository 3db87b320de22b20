include = "signoff/prd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/prd_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode holds both reset synchronizers released, so the reset pins reach no register in shift"
