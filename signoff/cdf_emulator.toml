include = ["signoff/cdf_emulator.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/cdf_emulator.v"
odb = "build/flow/final/cdf_emulator.odb"
gds = "build/flow/final/cdf_emulator.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Modes, each with its own clocks and case analysis
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/scan_ports.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc", "flow/constraints/scan_ports.sdc"]

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are handled alike, so only htrans[1] tells an active transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["sym0_data[20]", "sym1_data[20]"]
reason = "the tile-start marker: the symbol word carries it, and the specification takes no action on it"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["scan_shift"]
reason = "scan_mode bypasses both reset synchronizers, so in shift the port resets reach the flops directly; the tester holds them inactive"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the ports; each domain releases its reset through its own two-flop synchronizer"

# Fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "four-phase command request, taken by the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["c_command_word", "c_array", "c_staging"]
reason = "holding register, loaded before the request rises and unchanged until the core side is idle again; the core takes it on the first synchronized request"

# Core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_bridge.engaged", "u_bridge.blocked"]
reason = "acknowledge, engaged and core-in-reset levels of the handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.g_status_sync*.u_status_sync.d"]
reason = "core status levels for STATUS, each bit through its own two-flop synchronizer; the bits are independent levels"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.reply_result", "f_reply"]
reason = "reply register, loaded before the acknowledge rises and held until the request falls; the fabric side takes it when the synchronized acknowledge arrives"

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops become scan flops in placement and the chains are stitched at the clock-tree stage, by location and clock gate; the RTL ties scan_out low"

# Port budgets in shift, equal to the functional ones
[[timing.port]]
name = "sym*"
modes = ["scan_shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cost*"
modes = ["scan_shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ahb_*"
modes = ["scan_shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Drivers and loads, as the SDC sets them
[[timing.port]]
name = "sym*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "cost*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# Hand-off abstracts, committed as make handoff-update copies them
[[rebuilt]]
committed = "handoff/cdf_emulator.lef"
built = "build/handoff/cdf_emulator.lef"

[[rebuilt]]
committed = "handoff/cdf_emulator_*.lib"
built = "build/handoff/cdf_emulator_*.lib"
