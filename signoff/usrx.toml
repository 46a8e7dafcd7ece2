include = "signoff/usrx.limits.toml"
design = "design.json"

# The routed block has about 130,000 instances
patience = 3

# The final database of the main flow by default; -D stage=3_place judges an
# earlier one, -D variant=eco the hold ECO's
[vars]
stage = "6_final"
variant = "base"

[[mode]]
name = "func"
sdc = ["sdc/usrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/usrx_shift.sdc"]

# Port budgets that the limits leave to the implementation
[[timing.port]]
name = "div_phase*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Shift mode keeps the functional budgets at 100 MHz
[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "div_sync"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "llr_ready"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The bench allows twelve runs, so the cases added with the RTL mends of
# release 1.1 run as a second bench of the same testbench. It counts for
# bench, coverage and mutants, but gatesim does not run it.
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_apb_driver.v", "tb/usrx_llr_monitor.v", "tb/usrx_tb.v"]
timescale = "1ns/1ps"
plusargs = ["+test=channel_status", "+test=llr_drain", "+test=rearm_loss"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enables of the clock gates are added by the flow after synthesis"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_in_reset"]
reason = "APB request and acknowledge toggles and the core reset state, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_write_data", "request_address", "response_read_data", "response_error"]
reason = "held stable from the request toggle until its acknowledge, and taken only when the synchronized toggle arrives"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_clocking.u_reset_synchronizer.stage_first"]
reason = "asserted asynchronously, released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_slave.u_reset_synchronizer.stage_first"]
reason = "asserted asynchronously, released through the pclk reset synchronizer"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["llr_lanes[0]"]
reason = "a beat carries four lanes, two lanes or none (an error beat), so the lane count on the three-bit port is always even"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits select nothing"

[files]
synth = "build/flow/results/asap7/usrx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/usrx/$variant/$stage.odb"
gds = "build/flow/results/asap7/usrx/$variant/6_final.gds"
