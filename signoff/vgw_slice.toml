include = ["signoff/vgw_slice.limits.toml", "signoff/bumps.toml"]
design = "design.json"
# Every tool's time-out three times the default: in the serial mode the exception audit follows 24,790 paths from
# wrck into the wrck_core registers (the instruction decode into every scan enable) and ran past the default hour at SS
# in a whole run at eight jobs.
patience = 3

# a trial layout elsewhere: -D build=FOLDER. Power is taken over the full-rate window of the workload; the
# memory test's power is the same check with -D workload=test=mbist and its own window.
[vars]
build = "build/vgw_slice"
workload = "test=workload"
power_from = "window_start_ns"
power_to = "window_end_ns"

[files]
synth = "$build/synth/vgw_slice.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "serial"
sdc = ["constraints/serial.sdc"]

# own behavioral models: the kit's OR writes or ship only stubs
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[power]
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"

# scan as the layout adds it
[[inserted]]
hold = { wpc_shift = 0, shiftwr = 0 }
ports = ["wpo*", "wso"]
stage = "layout"
reason = "scan flops, their chains and lockup latches are added by the layout; wpo and wso then follow the last cell of a chain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and pclk trees"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.release_n", "u_rst_sync.release_n"]
reason = "core reset, asserted asynchronously and released through a synchronizer in clk and another in pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_prst_sync.release_n"]
reason = "apb reset, released through a synchronizer in pclk"

[[crossing]]
scheme = "other"
from = ["wrstn"]
to = ["u_wrapper_ctrl.clock_select", "u_wrapper_ctrl.clock_select_next", "u_wrapper_ctrl.clock_select_seen", "u_wrapper_ctrl.instruction", "u_wrapper_ctrl.instruction_shift", "u_wrapper_ctrl.memory_test", "u_wrapper_ctrl.parallel_select", "u_wrapper_ctrl.test_mode"]
reason = "IEEE 1500 asks for WS_BYPASS while wrstn is low even with wrck stopped, so the instruction register takes wrstn as an asynchronous clear; its outputs change only at an instruction update and reach clk through synchronizers"

# handshake of table and configuration accesses, and the memory test result
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.access_req", "u_table_access.access_ack", "u_core_reset_sync.rst", "u_mbist.done", "u_mbist.fail"]
reason = "request and acknowledge of the four-phase handshake; the pclk side's core reset, which the clk side waits for after its own reset; memory test done and fail flags, static once the run ends"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_write", "u_apb.access_strobe", "u_apb.access_table", "u_apb.stage", "u_apb.access_register", "u_apb.hold_data"]
reason = "access fields set one pclk cycle before the request rises and changed again only after the acknowledge is seen or by presetn; the clk side captures them on the synchronized request within one pclk cycle of its rise, at a clk period of at most a quarter of the pclk period (Interfaces, section Clocks and resets), and presetn clears the staging register at the third pclk edge after it falls at the earliest"

[[crossing]]
scheme = "qualified"
from = ["u_table_access.access_rlength", "u_table_access.row", "u_table_access.access_error"]
reason = "response held stable from before the acknowledge rises until the request falls; the pclk side captures it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_addr", "u_mbist.fail_macro"]
reason = "failing macro and address, static once the run is done; captured only while the synchronized done flag is set"

[[crossing]]
scheme = "other"
from = ["u_apb.hold_data", "u_apb.pwrite_q", "u_apb.paddr_q"]
to = ["wpo"]
modes = ["capture"]
reason = "chain 14's core segment ends on a pclk register, so that chain 15 begins on its own clock, and the boundary segments of chains 14 and 15 end on APB port registers; the tester does not sample wpo in the capture cycle"

[[crossing]]
scheme = "other"
from = ["u_mbist.bist_valid", "u_apb.paddr_q"]
to = ["wso"]
modes = ["capture"]
reason = "the chains reach wso only in the serial instructions; the parallel flag that the capture mode holds high is loaded at the same update as the instruction and is high only in WP_INTEST and WP_EXTEST, so wso shows WBY, which the clock-switch bench checks at every falling wrck edge"

[[crossing]]
scheme = "static"
from = ["u_wrapper_ctrl.instruction"]
modes = ["capture"]
reason = "the instruction changes only at an update with selectwir high, which the tester gives before it loads the chains; through a parallel test it holds WP_INTEST or WP_EXTEST, and the capture mode leaves its bits free to time both"

# registers that synthesis joins
[[retimed]]
registers = ["u_parser.walk*", "u_parser.gen_walk*"]
reason = "synthesis joins option-walk registers that hold equal values from reset on, which the register-by-register comparison with the RTL cannot pair; the equivalence proof of the placed netlist against the RTL covers them"
