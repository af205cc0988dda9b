# ------------------------------------------------------------------------------
# jonquil_ccu.limits.toml   Jonquil-CCU sign-off limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 41000                       # planned size at COMPRESS_BYTES 32, corrected at RTL freeze

[limits]
ir_drop_pct = 3                     # VDD and VSS; VDDA has 2%, measured by the project

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 0.909                # crossings and asynchronous inputs

[[timing.clock]]
name           = ["dbg_clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["ref_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# North edge
[[timing.port]]
name     = ["dom_progress*"]
modes    = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name      = ["dom_drain_*", "dom_stop_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# South edge, chain outputs on a four-cycle path from the strobe
[[timing.port]]
name      = ["dump_chain*", "dump_strobe"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.450]

# West edge
[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift, every port against scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every port in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[routing]
top_layer = "M7"

[power]
corner                    = "SS"
macro_mw.fakeram_256x64   = 4.0
macro_mw.ccu_pll          = 1.89    # 3 mA from VDDA at 0.63 V

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_dump_slices_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_stop_ack_to_req_cycles"
max    = 4

# Frozen outline: die 293.76 x 149.04 um, 48% at the floorplan
[[goal]]
figure = "die_area_um2"
min    = 43700
max    = 43800
