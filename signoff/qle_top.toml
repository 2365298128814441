include = ["signoff/qle_top.limits.toml", "signoff/qle_top_bumps.toml"]
design = "designs/qle_top.json"

# The top holds about 100,000 cells beside its five partitions, so every tool
# gets four times its usual time.
patience = 4

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/qle_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qle_top_shift.sdc"]

# PARTITIONS
# Each partition's Liberty comes from its routed database, one corner a
# session, and the levels check reads its whole run.
[[macro]]
name = "qle_bank"
lef = "build/qle_bank/views/qle_bank.lef"
gds = "build/qle_bank/views/qle_bank.gds"
lib = { slow = "build/qle_bank/views/qle_bank_slow.lib", typical = "build/qle_bank/views/qle_bank_typical.lib", fast = "build/qle_bank/views/qle_bank_fast.lib" }
report = "build/signoff/qle_bank-full/report.json"

[[macro]]
name = "qle_stats"
lef = "build/qle_stats/views/qle_stats.lef"
gds = "build/qle_stats/views/qle_stats.gds"
lib = { slow = "build/qle_stats/views/qle_stats_slow.lib", typical = "build/qle_stats/views/qle_stats_typical.lib", fast = "build/qle_stats/views/qle_stats_fast.lib" }
report = "build/signoff/qle_stats-full/report.json"

[files]
synth = "build/qle_top/results/1_2_yosys.v"
odb = "build/qle_top/results/6_final.odb"
gds = "build/qle_top/results/6_final.gds"

# SCAN PORTS
# The chain ports are timed in the functional mode as well, because the
# library times the scan inputs of the flops there too. They get half the
# core period, as the partitions' ports do.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# SHIFT MODE
# The shift constraints keep the functional budgets on the stream, record and
# bus ports, so that one placement serves both modes.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# CLOCKS AND RESETS
# The reset pins are bounded by a maximum delay to their synchronizers and
# have no clocked budget.
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop of the top for its scan twin before the floorplan and stitches the top's flops into eight chains, five of which also pass through a partition in the RTL, and the RTL ties scan_out[7:5] low"

# CLOCK DOMAIN CROSSINGS
# The register handshake of the specification's clocking section: a
# four-phase request and acknowledge through two-stage synchronizers, with
# the access fields and the answer held until the other side has taken them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_registers.acknowledge", "u_registers.ready"]
reason = "request, acknowledge and STATUS.READY are levels, each into a two-stage qle_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_address", "u_ahb.request_write_data"]
to = ["u_registers.command_write", "u_registers.command_word", "u_registers.command_data"]
reason = "the access fields are held from the request's rise until the acknowledge returns, and the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.answer_error", "u_registers.answer_read_data"]
to = ["u_ahb.answer_refused", "u_ahb.ahb_hrdata"]
reason = "the answer registers hold until the next request, and the slave loads them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.reset_n", "u_core_reset.stage_first"]
reason = "the core reset is asserted asynchronously and released through qle_reset_synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.reset_n", "u_fabric_reset.stage_first"]
reason = "the fabric reset is asserted asynchronously and released through qle_reset_synchronizer"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer when htrans[1] is high, so NONSEQ and SEQ are served alike and BUSY counts as IDLE, as the interface note states"
