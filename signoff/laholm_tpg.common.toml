# Laholm-TPG top level: the settings that the release and its metal trial share
design = "design.json"

# The kit's density rules, on the GDS with its fill. The kit's extra rules
# are left out, as a release of over 10,000 cells leaves them out: on the
# filled top they ran for over half an hour without an end in the trial.
[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "tpg_partition"
lef = "build/pnr/tpg_partition/tpg_partition.lef"
gds = "build/pnr/tpg_partition/final_filled.gds"
lib = { slow = "build/pnr/tpg_partition/tpg_partition_slow_1p08V_125C.lib", typical = "build/pnr/tpg_partition/tpg_partition_typ_1p20V_25C.lib", fast = "build/pnr/tpg_partition/tpg_partition_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/laholm_tpg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laholm_tpg.shift.sdc"]

# The tester drives the downlink inputs while shifting as it drives the scan
# inputs. They are timed rather than held constant, because a constant holds
# the command FIFO's clock gate enables low and leaves its registers unclocked
# in the timer despite the gates' test enable.
[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

# Scan flops and chains are put in by the layout flow. Functional runs and
# proofs hold the scan controls low, so a clock gate's test pin never opens.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after the first global placement; scan_en and test_mode are tester inputs held low in functional mode"

# Clock-domain crossings (doc/plan.rst, Clocks, modes and resets): the
# command FIFO is the only path between clk_dl and clk_core.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.active", "u_fifo.ready"]
reason = "the command FIFO's Gray pointers and its active and ready flags, each through a two-flop synchronizer in the reading domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["u_fifo.cmd_data"]
reason = "FIFO words, written on clk_dl and read on clk_core only once the write pointer, through a two-flop synchronizer and three more stages, shows them written, five core edges after the push"

# Both reset ports assert asynchronously and reach only release
# synchronizers: each domain's own, the FIFO pointer clear of both domains
# (low only while both ports are low), and the core outputs' enable.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dl_n"]
modes = ["func"]
reason = "asynchronous assertion, release through two-flop synchronizers in each domain (DR-12)"

# In shift mode test_mode (case 1) hands every flop reset to the ports past
# the generators, and scan_en is timed rather than held, so each reset port
# reaches flops of both domains directly. The tester holds both ports high
# while it shifts and captures and releases them only with both clocks
# stopped (doc/plan.rst, Test).
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dl_n"]
modes = ["shift"]
reason = "test mode's reset bypass: the tester holds both reset ports high through shift and capture and releases them only with both clocks stopped (doc/plan.rst, Test)"

# Power over the sustained traffic only, without the configuration at the start of the run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Registers behind a clock gate whose enable is the same condition as their
# update: the implicit else runs only while scan_en opens the gate.
[[coverage.exclude]]
module = "readout_builder"
text = ["end else if (pop) begin", "end else if (reply_load) begin", "end else if (event_mode) begin"]
reason = "gated clock with the update's own enable; the else arm needs scan_en high"

[[coverage.exclude]]
module = "accept_queue"
text = ["end else if (push) begin"]
reason = "gated clock with the update's own enable; the else arm needs scan_en high"

[[coverage.exclude]]
module = "frame_buffer"
text = ["end else if (write) begin"]
reason = "gated clock with the update's own enable; the else arm needs scan_en high"

[[coverage.exclude]]
module = "tpg_lane_regs"
text = ["end else if (cfg_write & bank_sel) begin"]
reason = "gated clock with the update's own enable; the else arm needs scan_en high"

# test_mode hands the resets to the tester and is held low in functional runs
[[coverage.exclude]]
module = "reset_sync"
text = ["assign fifo_rst_n = test_mode ? both_n : fifo_run;"]
reason = "test_mode is a tester input, low in every functional run"

[[coverage.exclude]]
module = "reset_stage"
text = ["assign rst_n = test_mode ? rst_port_n : hold_n;"]
reason = "test_mode is a tester input, low in every functional run"

[[coverage.exclude]]
module = "laholm_tpg"
text = ["wire output_enable = test_mode ? rst_core_n : output_run;"]
reason = "test_mode is a tester input, low in every functional run"
