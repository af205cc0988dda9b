# ------------------------------------------------------------------------------
# jonquil_ccu.toml   Jonquil-CCU sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/jonquil_ccu.limits.toml", "signoff/jonquil_ccu_bumps.toml"]
design  = "design.json"

[files]
synth = "build/jonquil_ccu/synth/1_synth.v"
odb   = "build/jonquil_ccu/6_eco.odb"
gds   = "build/jonquil_ccu/6_eco.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[macro]]
name  = "ccu_pll"
lef   = "views/ccu_pll.lef"
lib   = { slow = "views/ccu_pll_ss.lib", typical = "views/ccu_pll_tt.lib", fast = "views/ccu_pll_ff.lib" }
model = ["tb/ccu_pll_model.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/jonquil_ccu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/jonquil_ccu_shift.sdc"]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Scan outputs in the functional mode. This entry comes first, so that it takes
# these paths before the APB handshake entries below.
[[crossing]]
scheme = "other"
from   = ["u_*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "In the functional mode scan_out carries the last register of each chain and nothing reads it; the port is observed only in shift mode, where every register is clocked by scan_clk. A chain that ends on an APB register therefore needs no synchronizer."

# Resets
[[crossing]]
scheme = "reset"
from   = ["ccu_rst_n", "u_pll_ctrl.reset_pin*"]
modes  = ["func"]
reason = "ccu_rst_n is an outside pin and the PLL reset pin register belongs to the APB domain. Both reach the debug, lock filter and APB domains only through reset synchronizers."

[[crossing]]
scheme = "other"
from   = ["ccu_rst_n"]
modes  = ["shift"]
reason = "The reset synchronizers are bypassed in shift mode, where ccu_rst_n is timed against scan_clk and stays released while the chains shift."

# PLL lock and root gate
[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.LOCK"]
reason = "The PLL lock flag is asynchronous. It is taken by the lock filter on the PLL output and by the lock monitor on the APB clock."

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll_ctrl.gate_close"]
reason = "The stored PLL reset bit, which synthesis names after its output gate_close, is the gate-close level, taken by the lock filter on the PLL output."

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_root.lost_request*", "u_pll_ctrl.u_lost_sync.data_out*"]
reason = "Four-phase request and acknowledge of a loss of lock between the lock filter on the PLL output and LOCK_LOST on the APB clock."

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_root.gate_enable*", "u_clock_root.u_dbg_reset.synced*"]
reason = "Root gate and debug reset levels, which give DBG_UP on the APB side."

# APB handshake
[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_*"]
reason = "Address, write data, direction and tag are held by the APB front end while the request is high, and loaded on the debug side only after the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_*"]
reason = "Read data, error and tag are held by the debug side while the acknowledge is high, and used on the APB side only after the synchronized acknowledge."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request*", "u_regs.ack*"]
reason = "Four-phase request and acknowledge between the APB front end and the debug register file."

# Interrupt causes
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.irq_causes*"]
reason = "Interrupt cause levels from the debug domain."

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lock-up latches, open while the clock is low, where a scan chain passes from one clock tree to another, so that shift holds at the crossing."

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Every register is a 32-bit word, so the APB front end decodes apb_paddr[15:2] and ignores the byte offset, as the interface description states."

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops and chains are added after synthesis, and the functional mode holds scan_en and test_mode low."
