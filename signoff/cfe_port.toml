# Sign-off of the port partition cfe_port

include = "signoff/cfe_port.limits.toml"
design = "designs/cfe_port.json"

# Macros of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan, added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow; the RTL ties scan_out to 0 and leaves scan_in unused"

# Implementation files
[files]
synth = "build/cfe_port/1_synth.v"
odb = "build/cfe_port/final.odb"
gds = "build/cfe_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cfe_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_port.shift.sdc"]

# Port budgets of the partition
# The top drives and loads every core port from a flop placed just across the boundary, so each side has about
# half the period; the ingress pins see the same centre-aligned window as the die's pins.
[[timing.port]]
name = ["rx_data", "rx_ctrl"]
modes = ["func"]
input_ns = [0.25, 1.35]
both_edges = true
against = "pin"

[[timing.port]]
name = ["core_rst_n", "time_ns", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cell_ready", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata", "desc_valid", "desc_stream", "desc_seq", "desc_ptime", "desc_tv", "desc_arrival", "cell_valid", "cell_data", "cell_last", "cell_bytes", "cell_status", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray[*]_reg", "u_fifo.write_gray[*]_reg"]
reason = "Gray-coded ingress FIFO pointers, one bit changing per step, each bit into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage1_reg", "u_rx_reset_sync.stage2_reg"]
reason = "the rx reset pin is asserted asynchronously and released through the rx reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_fifo.read_hold_reg", "u_fifo.read_reset_reg", "u_fifo.write_hold_reg"]
reason = "reset handshake flags of the ingress FIFO, each held until the other side's synchronizer has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].stored[*]_reg"]
to = ["u_fifo.read_data[*]_reg"]
reason = "FIFO words, read only after the synchronized write pointer shows them written and held until the read pointer passes them"
