include = "signoff/sorong_bst.limits.toml"
design = "design.json"

# The database is the final one unless -D database=PATH names another: both comparisons also
# run on the final database with the clone step's register copies folded (make check-folded).
[vars]
database = "build/flow/results/asap7/sorong_bst/base/6_final.odb"

[files]
synth = "build/flow/results/asap7/sorong_bst/base/1_2_yosys.v"
odb = "$database"
gds = "build/flow/results/asap7/sorong_bst/base/6_final.gds"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_synchronizer.stage_first"]
reason = "asynchronous reset pin, synchronized in its own domain and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.u_synchronizer.stage_first"]
reason = "asynchronous reset pin, synchronized in its own domain and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.request_seen", "u_status_sync.request", "u_status_sync.request_seen"]
reason = "four-phase handshake request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.send_bundle"]
to = ["u_config_sync.config_bundle"]
reason = "configuration bundle, held from before the request until the acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.send_bundle"]
to = ["u_status_sync.status_bundle"]
reason = "status bundle, held from before the request until the acknowledge and taken on the synchronized request"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
         "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "a beat carries 12-bit I in bits 11:0 and 12-bit Q in bits 27:16; the other bits are ignored (interface, s_axis)"

# scan_en raised in func mode over one pair's spectrum write, once for each bank; RTL only,
# because on a netlist scan_en also shifts the chains
[[extra_bench]]
top = "sorong_bst_scan_hold_tb"
files = ["tb/sorong_bst_scan_hold_tb.sv"]
plusargs = ["+pair=6", "+pair=7"]

# STOPPED at the stops of lead_beyond and lead_offset, through the leads of lead_no_stop and
# across presetn in lead_apb_reset, and the restarts at a bubble slot of the bubble cases
# (tests/bench/sorong_bst_full_tb.patch on a copy of the bench, made by make bench-tb)
[[extra_bench]]
top = "sorong_bst_full_tb"
files = ["build/bench_tb/sorong_bst_full_tb.sv"]
plusargs = ["+test=lead_beyond", "+test=lead_no_stop", "+test=lead_offset", "+test=lead_apb_reset",
            "+test=bubble_record", "+test=bubble_offset", "+test=bubble_length", "+test=bubble_enable"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sorong_bst_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorong_bst_shift.sdc"]

# scan ports, which the specification's budgets do not name; the chains shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# shift mode keeps the functional budgets on the data ports
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and clock-gate test enables are added after synthesis"

# a core reset that clears the status bundle while the pclk side takes it (R2-6)
[[fault]]
patch = "tests/faults/status_bundle_reset.patch"
command = "make unit-handshake"
says = "FAIL handshake"

# the output data register one beat late, so that the first beat is never written
[[fault]]
patch = "tests/faults/output_data_unknown.patch"
command = "make sim-four-state SIM_RUNS=rtl"
says = "FAIL m_axis_tdata"

# a control unit that ignores FIT_ENABLE in its restart condition (interface case C-3)
[[fault]]
patch = "tests/faults/control_ignores_fit_enable.patch"
command = "make bench-interface"
says = "FAIL C-3 fit_pause"

# a restart at a bubble slot carried to the next valid pair
[[fault]]
patch = "tests/faults/restart_on_valid_pair.patch"
command = "make bench-interface INTERFACE_CASES=C-17"
says = "FAIL C-17 bubble_record"

# the stop flag set at one candidate slot start, without stop_seen (ST-6)
[[fault]]
patch = "tests/faults/stop_at_one_candidate.patch"
command = "make bench-interface INTERFACE_CASES=C-14"
says = "FAIL C-14 lead_no_stop"

# STATUS bit 4 taken from bundle bit 264 instead of 265
[[fault]]
patch = "tests/faults/status_wrong_bundle_bit.patch"
command = "make bench-interface INTERFACE_CASES=C-16"
says = "FAIL C-16 lead_apb_reset"

# the stop flag kept by a valid pair, cleared only by a record start or a core reset (ST-8)
[[fault]]
patch = "tests/faults/stop_kept_by_valid_pair.patch"
command = "make bench-interface INTERFACE_CASES=C-15"
says = "FAIL C-15 lead_offset"

# STOPPED read as 1 from presetn until the first status transfer after it (ST-5)
[[fault]]
patch = "tests/faults/stopped_before_first_status.patch"
command = "make bench-interface INTERFACE_CASES=C-16"
says = "FAIL C-16 lead_apb_reset"

# core of the outline fixed at RTL freeze (198.288 x 123.930 um); the die is a locked goal
[[goal]]
figure = "core_area_um2"
max = 24574
