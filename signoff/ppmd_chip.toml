# Demodulator chip sign-off
include = "signoff/ppmd_chip.limits.toml"
design = "designs/ppmd_chip.json"

[files]
synth = "build/ppmd_chip/synth/netlist.v"
def = "build/ppmd_chip/final.def"
gds = "build/ppmd_chip/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppmd_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmd_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ppmd_chip_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ppmd_chip_bist.sdc"]

# Output pads carry the 5 pF board load, above their Liberty limits
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_scan_out_*/pad", "u_pad_tdo/pad"]
reason = "the board load of 5 pF lies above the pads' own capacitance limits but inside their delay tables, which reach 30 pF"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/ppmd_sram_model.sv"]

[[macro]]
name = "hyp_partition"
lef = "build/hyp_partition/hyp_partition.lef"
gds = "build/hyp_partition/final.gds"
lib = { slow = "build/hyp_partition/hyp_partition_slow_1p08V_125C.lib", typical = "build/hyp_partition/hyp_partition_typ_1p20V_25C.lib", fast = "build/hyp_partition/hyp_partition_fast_1p32V_m40C.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and adds the top's own flops behind each partition chain, which the RTL passes from its scan input pad to its scan output pad, and fills chains 8 and 9, which the RTL ties low"

# Resets in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "ev_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ev_rst_n", "trst_n"]
reason = "each raw reset is released through ppmd_reset_sync in its own domain; rst_n and ev_rst_n also reach the other domain of the link FIFO through a chain that the raw reset clears, read through a second chain on the reading clock, and rst_n is also released into ev_clk through u_core.u_link_fifo.u_core_reset_in_ev, which clears the write side's blocked-since-reset level, and trst_n also reaches u_core.u_jtag_tap.u_clk_reset_sync in clk"

# Link FIFO pointers, Gray-coded so that one bit changes per beat
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.write_gray"]
to = ["u_core.u_link_fifo.u_write_gray_sync.stage1"]
reason = "Gray write pointer of the 8-entry link FIFO, ev_clk into clk through ppmd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.read_gray"]
to = ["u_core.u_link_fifo.u_read_gray_sync.stage1"]
reason = "Gray read pointer of the link FIFO, clk into ev_clk through ppmd_sync"

# Link FIFO entries, read under the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.g_entry[*].entry"]
to = ["u_core.u_event_fifo.word"]
reason = "an entry is written on the edge that moves the Gray write pointer past it, the read side selects it only after that pointer has passed u_write_gray_sync and two more clk stages, and the writer cannot reuse it until the read pointer has passed it back, so the event FIFO word loads only held data"

# Link error count
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.error_count_gray"]
to = ["u_core.u_link_fifo.u_errors_sync.stage1"]
reason = "Gray-coded count of link errors, ev_clk into clk through ppmd_sync, read only as a status count"

# Memory test request, a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.bist_request", "u_core.u_jtag_tap.bist_inject"]
to = ["u_core.u_bist_control.u_request_sync.stage1"]
reason = "request level from tck into clk, held until the core returns it as taken; the inject bit is updated on the same falling tck edge and holds while the request is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist_control.bist_request_taken"]
to = ["u_core.u_jtag_tap.u_request_taken_sync.stage1"]
reason = "the core's taken level back into tck, where it lowers the request"

# Memory test status, one held word passed with a toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.status_toggle"]
to = ["u_core.u_jtag_tap.u_status_toggle_sync.stage1"]
reason = "toggle from clk into tck that marks a new held status word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_jtag_tap.status_held"]
to = ["u_core.u_jtag_tap.bist_status"]
reason = "the five status bits are copied whole in one clk cycle, tck loads the copy only after the toggle has passed u_status_toggle_sync, and the copy changes only after tck has returned the toggle as taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.status_taken"]
to = ["u_core.u_jtag_tap.u_status_taken_sync.stage1"]
reason = "tck's taken toggle back into clk, which lets the held word change"

# Link FIFO: the write side blocked after a core reset
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.u_read_reset_level.sync_out"]
to = ["u_core.u_link_fifo.u_write_blocked_in_clk.stage1"]
reason = "level from ev_clk into clk that holds the read side in link reset while the write side is blocked after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.write_cleared"]
to = ["u_core.u_link_fifo.u_write_cleared_in_clk.stage1"]
reason = "level from ev_clk into clk, cleared by the raw core reset and set once the write side has blocked, so the read side leaves link reset only after the write side has cleared its pointer, at any clk"

# Pad views for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The layout uses the kit's own technology LEF, whose via rules the flow's
# platform copy names differently
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]

# Output-link divided clock: clk divided by 2 in every mode but the test
# modes, where the clock multiplexer passes clk itself
[[timing.clock]]
name = ["clk_div2"]
modes = ["func", "bist"]
period_ns = 12.9
uncertainty_ns = [0.05, 0.2]

# Test and JTAG ports, which the specification gives no budget: 40% of the
# period of the clock that times them, as in the constraints
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "tdi", "tms"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "capture", "bist"]
output_pct = [0.0, 40.0]

# Link ports outside the functional mode keep the functional shares of
# their clock's period
[[timing.port]]
name = ["ev_data*", "ev_valid", "ev_sow"]
modes = ["shift", "capture", "bist"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["out_data*", "out_valid", "out_sof"]
modes = ["shift", "capture", "bist"]
output_pct = [0.0, 46.5]

# Power and IR over the virus window, acquisition at the full event rate with
# random arrival times, which the requirements name for IR
[power]
workload = "test=virus,seed=1"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Targets of releases 1.2 and 1.3 that this command measures
# Clock skew across the hierarchy, idle power, flat setup slack and scan
# flush are measured by the project's own checks.
# Placed cells: the trees, hold and port cells of 1.1 less the setup and hold
# repair that its margins bought beyond the measured drift (doc/plan.rst,
# Repair margins), against 33,429 in release 1.1, and from release 1.3 the
# top's 672 planned spare cells and ties (doc/plan.rst, Spare cells)
[[goal]]
figure = "placed_cells"
max = 30672

# No loss of setup slack against release 1.1 (+0.088 ns in capture mode)
[[goal]]
figure = "setup_slack_ns"
min = 0.088

# Static IR drop at virus power no worse than release 1.1 (0.650% of VDD)
[[goal]]
figure = "ir_drop_pct"
max = 0.651

# Line and branch coverage of the bench no lower than release 1.1
[[goal]]
figure = "lines_percent"
min = 99.12

[[goal]]
figure = "branches_percent"
min = 98.22
