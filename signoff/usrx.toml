include = "signoff/usrx.limits.toml"
design = "design.json"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enables of the clock gates are added by the flow after synthesis"

[files]
synth = "build/flow/results/asap7/usrx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/usrx/base/6_final.odb"
gds = "build/flow/results/asap7/usrx/base/6_final.gds"
