# ------------------------------------------------------------------------
# cortes_teq.toml
# Sign-off configuration of the cortes_teq block
# ------------------------------------------------------------------------

include  = ["signoff/cortes_teq.limits.toml", "signoff/cortes_teq.power.toml"]
design   = "design.json"
patience = 2

# The final database and GDS lie in build/flow; -D final=FOLDER judges a
# copy kept elsewhere, so that the flow can go on while a run reads it.
[vars]
final = "build/flow"

[files]
synth = "build/flow/results/asap7/cortes_teq/base/1_2_yosys.v"
odb   = "$final/8_final.odb"
gds   = "$final/8_final.gds"

# ------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------

# design.json lists twelve runs, the most that a bench may have, so the
# slow-clock run of the same bench stands here. It counts for coverage and
# mutants, but not in the bench check or at a release.
[[extra_bench]]
top      = "cortes_teq_tb"
files    = ["tb/cortes_teq_tb.sv"]
plusargs = ["+test=slow_clock +period_ns=100"]

# The full-K memory listing after a block of two iterations, so that the
# equalizer's a-priori path of the second pass shows in the decoder-side
# memories. An extra bench for the same reason as the slow-clock run.
[[extra_bench]]
top      = "cortes_teq_tb"
files    = ["tb/cortes_teq_tb.sv"]
plusargs = ["+test=fullk_iter"]

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cortes_teq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cortes_teq_shift.sdc", "constraints/cortes_teq_shift_macros.sdc"]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# In the functional mode scan_in reaches no timed pin and scan_out is
# read by nothing outside, so both take the tightest functional budget,
# the sample interface's.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

# The platform's models OR each write into the old word and ignore the
# masks, so the project's own models stand in for them.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

# Chains 0 and 1 hold only pclk flops (the stitch takes the pclk domain
# first), so in the functional mode scan_out[0] and scan_out[1] carry a
# pclk register against clk. Nothing outside reads scan_out in that mode.
[[crossing]]
scheme = "static"
from   = ["u_apb.*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "scan_out is read by the tester only while shifting; in the functional mode the port is unused"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop synchronizers on clk and on pclk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through its two-flop synchronizer on pclk"

[[crossing]]
scheme = "static"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "the tester holds both resets inactive in shift, and test_mode takes them around the synchronizers"

# handshakes between the APB side and the core
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.access_req"]
reason = "request of a core-side APB access (table, BIST, memory read), a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_access.access_ack"]
reason = "acknowledge of a core-side APB access, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.config_req"]
reason = "request for the configuration snapshot at block start, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.config_ack"]
reason = "acknowledge of the configuration snapshot, a level held until the request falls"

# status and events for the APB registers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.status_idle", "u_ctrl.status_running", "u_ctrl.status_waiting", "u_ctrl.status_bist_fail", "u_bist.busy", "u_bist.done"]
reason = "status levels for the STATUS register, each read alone, so a lag of the synchronizer's two cycles is allowed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.block_done_toggle"]
reason = "block-done toggle, one change for each decoded block; blocks end at least several thousand clk cycles apart, far more than the synchronizer's two pclk cycles, so no two changes meet"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_in.stream_error_toggle"]
reason = "stream-fault toggle, which changes again only after its acknowledge shows the last change, so no two changes meet; faults in the meantime are kept on clk and sent as one more change"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.stream_error_ack"]
reason = "acknowledge of the stream-fault toggle, the pclk copy of the synchronized toggle, which changes once for each change of the toggle"

# data held under the handshakes
[[crossing]]
scheme = "qualified"
from   = ["u_apb.access_kind", "u_apb.access_word", "u_apb.access_macro", "u_apb.access_wdata"]
reason = "access fields, held by the APB side from the request until the acknowledge returns, and used by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_access.access_rdata", "u_ctrl.u_access.access_err"]
reason = "read data and outcome of an access, held by the core while its acknowledge is up, and taken by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.config_set"]
reason = "set number of the snapshot, held by the core while its request is up, and read by the APB side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.config_data"]
reason = "configuration snapshot, held by the APB side while its acknowledge is up, and copied by the core only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.fail"]
reason = "BIST result, held by the core once BIST is done, and copied on pclk at the rising edge of the synchronized done"

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the flow after synthesis; scan_en and test_mode are 0 in functional mode"

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

# A ROM has no write port, so a register moved from its address to its
# output holds the same value.
[[retimed]]
registers = ["u_equalizer.u_isi.i1_label"]
reason    = "Yosys (memory_dff) merges each label register into the address of its constellation ROM, so the ROM's registered outputs stand in for it"

# ------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk to clk flops, open while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are byte addresses of word registers, so bits 1:0 are ignored"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Peak power is the steady state of the workload run, one block period
# between the ends of its two decoded blocks.
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

# The bump feed points are generated from the floorplan into the build,
# and sign-off reads a committed copy, so that a run needs no flow first.
# This entry fails the run when the copy no longer equals the generated file.
[[rebuilt]]
committed = "signoff/cortes_teq.power.toml"
built     = "build/flow/power_sources.toml"
