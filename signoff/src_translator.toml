include = "signoff/src_translator.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/results/1_2_yosys.v"
odb = "build/flow/final/results/6_final.odb"
gds = "build/flow/final/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own two-flop reset synchronizer"

[[coverage.exclude]]
module = "src_control"
text = ["default: ;"]
reason = "a channel register write reaches this case only for the four writable fields, because a write to a read-only field is refused with SLVERR before it"
