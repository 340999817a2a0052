# nqg sign-off settings that every speed grade, its block and its leakage-recovery ECO share
patience = 3

# power window and corner; the own idle and leakage checks set them with -D
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"
power_corner = "TT"

# Budgets that the specification leaves to the implementation: the scan ports, which
# case analysis holds off in func, every port during shift, and the drivers of the
# clocks and resets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en low"


# The registers are word-aligned: the interface ignores the two low address bits.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are 32-bit words at word addresses; bits 1:0 of apb_paddr select nothing"

# Crossings between clk and pclk. Configuration and status each cross by a four-phase handshake:
# the request and the acknowledge pass two-flop synchronizers, and the word is held from the load
# until the acknowledge returns.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.u_config_source.request", "u_engine_control.u_config_destination.acknowledge",
  "u_engine_control.u_status_source.request", "u_register_file.u_status_destination.acknowledge"]
reason = "request and acknowledge of the configuration and status handshakes, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_config_source.word"]
reason = "configuration word, held while the request is up; the core copy loads it only on the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_engine_control.u_status_source.word"]
reason = "status word, held while the request is up; the APB side loads it only on the first cycle of the synchronized request"

# Each reset pin goes only into its reset_sync, and every register behind it resets synchronously.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, into u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asynchronous, into u_apb_reset"

# Power at full load, from the workload run's window of full load. The supplies are fed at five points
# along each M9 strap, about 25 um apart, as the grid above the block meets them.
[power]
workload = "test=workload"
corner = "$power_corner"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
  ["M9", 9.452, 14.924], ["M9", 9.452, 40.469], ["M9", 9.452, 66.015], ["M9", 9.452, 91.561], ["M9", 9.452, 117.106],
  ["M9", 20.252, 14.924], ["M9", 20.252, 40.469], ["M9", 20.252, 66.015], ["M9", 20.252, 91.561], ["M9", 20.252, 117.106],
  ["M9", 31.052, 14.924], ["M9", 31.052, 40.469], ["M9", 31.052, 66.015], ["M9", 31.052, 91.561], ["M9", 31.052, 117.106],
  ["M9", 41.852, 14.924], ["M9", 41.852, 40.469], ["M9", 41.852, 66.015], ["M9", 41.852, 91.561], ["M9", 41.852, 117.106],
  ["M9", 52.652, 14.924], ["M9", 52.652, 40.469], ["M9", 52.652, 66.015], ["M9", 52.652, 91.561], ["M9", 52.652, 117.106],
  ["M9", 63.452, 14.924], ["M9", 63.452, 40.469], ["M9", 63.452, 66.015], ["M9", 63.452, 91.561], ["M9", 63.452, 117.106],
  ["M9", 74.252, 14.924], ["M9", 74.252, 40.469], ["M9", 74.252, 66.015], ["M9", 74.252, 91.561], ["M9", 74.252, 117.106],
  ["M9", 85.052, 14.924], ["M9", 85.052, 40.469], ["M9", 85.052, 66.015], ["M9", 85.052, 91.561], ["M9", 85.052, 117.106],
  ["M9", 95.852, 14.924], ["M9", 95.852, 40.469], ["M9", 95.852, 66.015], ["M9", 95.852, 91.561], ["M9", 95.852, 117.106],
  ["M9", 106.652, 14.924], ["M9", 106.652, 40.469], ["M9", 106.652, 66.015], ["M9", 106.652, 91.561], ["M9", 106.652, 117.106],
  ["M9", 117.452, 14.924], ["M9", 117.452, 40.469], ["M9", 117.452, 66.015], ["M9", 117.452, 91.561], ["M9", 117.452, 117.106],
  ["M9", 128.252, 14.924], ["M9", 128.252, 40.469], ["M9", 128.252, 66.015], ["M9", 128.252, 91.561], ["M9", 128.252, 117.106],
  ["M9", 139.052, 14.924], ["M9", 139.052, 40.469], ["M9", 139.052, 66.015], ["M9", 139.052, 91.561], ["M9", 139.052, 117.106],
  ["M9", 149.852, 14.924], ["M9", 149.852, 40.469], ["M9", 149.852, 66.015], ["M9", 149.852, 91.561], ["M9", 149.852, 117.106],
]
sources.VSS = [
  ["M9", 4.052, 14.924], ["M9", 4.052, 40.469], ["M9", 4.052, 66.015], ["M9", 4.052, 91.561], ["M9", 4.052, 117.106],
  ["M9", 14.852, 14.924], ["M9", 14.852, 40.469], ["M9", 14.852, 66.015], ["M9", 14.852, 91.561], ["M9", 14.852, 117.106],
  ["M9", 25.652, 14.924], ["M9", 25.652, 40.469], ["M9", 25.652, 66.015], ["M9", 25.652, 91.561], ["M9", 25.652, 117.106],
  ["M9", 36.452, 14.924], ["M9", 36.452, 40.469], ["M9", 36.452, 66.015], ["M9", 36.452, 91.561], ["M9", 36.452, 117.106],
  ["M9", 47.252, 14.924], ["M9", 47.252, 40.469], ["M9", 47.252, 66.015], ["M9", 47.252, 91.561], ["M9", 47.252, 117.106],
  ["M9", 58.052, 14.924], ["M9", 58.052, 40.469], ["M9", 58.052, 66.015], ["M9", 58.052, 91.561], ["M9", 58.052, 117.106],
  ["M9", 68.852, 14.924], ["M9", 68.852, 40.469], ["M9", 68.852, 66.015], ["M9", 68.852, 91.561], ["M9", 68.852, 117.106],
  ["M9", 79.652, 14.924], ["M9", 79.652, 40.469], ["M9", 79.652, 66.015], ["M9", 79.652, 91.561], ["M9", 79.652, 117.106],
  ["M9", 90.452, 14.924], ["M9", 90.452, 40.469], ["M9", 90.452, 66.015], ["M9", 90.452, 91.561], ["M9", 90.452, 117.106],
  ["M9", 101.252, 14.924], ["M9", 101.252, 40.469], ["M9", 101.252, 66.015], ["M9", 101.252, 91.561], ["M9", 101.252, 117.106],
  ["M9", 112.052, 14.924], ["M9", 112.052, 40.469], ["M9", 112.052, 66.015], ["M9", 112.052, 91.561], ["M9", 112.052, 117.106],
  ["M9", 122.852, 14.924], ["M9", 122.852, 40.469], ["M9", 122.852, 66.015], ["M9", 122.852, 91.561], ["M9", 122.852, 117.106],
  ["M9", 133.652, 14.924], ["M9", 133.652, 40.469], ["M9", 133.652, 66.015], ["M9", 133.652, 91.561], ["M9", 133.652, 117.106],
  ["M9", 144.452, 14.924], ["M9", 144.452, 40.469], ["M9", 144.452, 66.015], ["M9", 144.452, 91.561], ["M9", 144.452, 117.106],
  ["M9", 155.252, 14.924], ["M9", 155.252, 40.469], ["M9", 155.252, 66.015], ["M9", 155.252, 91.561], ["M9", 155.252, 117.106],
]

# The testbench again, with checkers bound to every clock gate cell (tests/bench/gate_rules.sv): a
# gate passes an edge only with its enable or scan_en high, every gate is open in reset, the square
# sum's gate closes after the activation traffic, and the staging rows never load more often than
# activation beats arrive. Power-only faults break these rules and no port.
[[extra_bench]]
top = "nqg_tb"
files = ["tb/nqg_model_pkg.sv", "tb/nqg_job_pkg.sv", "tests/bench/gate_rules.sv", "tb/nqg_tb.sv"]
plusargs = ["+test=workload", "+test=registers +pclk_ns=0.6", "+test=core_reset", "+test=random +seed=1"]
