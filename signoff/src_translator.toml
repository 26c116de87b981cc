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

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray", "u_input_fifo.write_gray", "u_input_fifo.read_binary[4]", "u_input_fifo.write_binary[4]",
  "u_output_fifo.read_gray", "u_output_fifo.write_gray", "u_output_fifo.read_binary[4]", "u_output_fifo.write_binary[4]"]
reason = "FIFO pointers cross in Gray code through two-flop synchronizers; synthesis merges the top bit of each binary pointer with the equal top bit of its Gray copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.dropping"]
reason = "the rx side's drop state reaches the core side of the input FIFO through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_status.request", "u_rx_status.acknowledge"]
reason = "toggle request and acknowledge of the rx status handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_reset.g_copies.stage3*", "u_clock_reset.u_rx_reset.stage2", "u_clock_reset.u_tx_reset.stage2", "u_control.soft_reset"]
reason = "a domain's synchronized reset, or the soft reset of CTRL, reaches another domain only through that domain's own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_status.hold"]
to = ["u_rx_status.dst_data"]
reason = "the rx counters are held while the handshake's request crosses, and the core domain loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.storage"]
to = ["u_down_mixer.slot_sample"]
reason = "input FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.storage"]
to = ["u_output_fifo.dac_data"]
reason = "output FIFO words are read only behind the synchronized write pointer"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low response bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and memory word is 32 bits wide and word aligned, so the byte offset bits are not decoded"

[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.02
