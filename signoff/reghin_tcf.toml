include = "signoff/reghin_tcf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/reghin_tcf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/reghin_tcf/gate_eco/6_final.odb"
gds = "build/flow/results/asap7/reghin_tcf/gate_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reghin_tcf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reghin_tcf_shift.sdc"]

# drivers and loads of the outside
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# every data port while scan_clk shifts, half a period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports in func, against the clock of their chain, half a core_clk period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address of 32-bit registers, and bits 1:0 are ignored (Reghin-TCF interface, register port)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"

# the chip grid's M8 straps, every 20 um for each rail, landing on each M7 strap they cross
# (written by scripts/power_sources.tcl)
sources.VDD = [["M7", 4.724, 21.719], ["M7", 15.524, 21.719], ["M7", 26.324, 21.719], ["M7", 37.124, 21.719], ["M7", 47.924, 21.719], ["M7", 58.724, 21.719], ["M7", 69.524, 21.719], ["M7", 80.324, 21.719], ["M7", 91.124, 21.719], ["M7", 101.924, 21.719], ["M7", 112.724, 21.719], ["M7", 123.524, 21.719], ["M7", 134.324, 21.719], ["M7", 145.124, 21.719], ["M7", 155.924, 21.719], ["M7", 4.724, 41.719], ["M7", 15.524, 41.719], ["M7", 26.324, 41.719], ["M7", 37.124, 41.719], ["M7", 47.924, 41.719], ["M7", 58.724, 41.719], ["M7", 69.524, 41.719], ["M7", 80.324, 41.719], ["M7", 91.124, 41.719], ["M7", 101.924, 41.719], ["M7", 112.724, 41.719], ["M7", 123.524, 41.719], ["M7", 134.324, 41.719], ["M7", 145.124, 41.719], ["M7", 155.924, 41.719], ["M7", 4.724, 61.719], ["M7", 15.524, 61.719], ["M7", 26.324, 61.719], ["M7", 37.124, 61.719], ["M7", 47.924, 61.719], ["M7", 58.724, 61.719], ["M7", 69.524, 61.719], ["M7", 80.324, 61.719], ["M7", 91.124, 61.719], ["M7", 101.924, 61.719], ["M7", 112.724, 61.719], ["M7", 123.524, 61.719], ["M7", 134.324, 61.719], ["M7", 145.124, 61.719], ["M7", 155.924, 61.719], ["M7", 4.724, 81.719], ["M7", 15.524, 81.719], ["M7", 26.324, 81.719], ["M7", 37.124, 81.719], ["M7", 47.924, 81.719], ["M7", 58.724, 81.719], ["M7", 69.524, 81.719], ["M7", 80.324, 81.719], ["M7", 91.124, 81.719], ["M7", 101.924, 81.719], ["M7", 112.724, 81.719], ["M7", 123.524, 81.719], ["M7", 134.324, 81.719], ["M7", 145.124, 81.719], ["M7", 155.924, 81.719], ["M7", 4.724, 101.719], ["M7", 15.524, 101.719], ["M7", 26.324, 101.719], ["M7", 37.124, 101.719], ["M7", 47.924, 101.719], ["M7", 58.724, 101.719], ["M7", 69.524, 101.719], ["M7", 80.324, 101.719], ["M7", 91.124, 101.719], ["M7", 101.924, 101.719], ["M7", 112.724, 101.719], ["M7", 123.524, 101.719], ["M7", 134.324, 101.719], ["M7", 145.124, 101.719], ["M7", 155.924, 101.719], ["M7", 4.724, 121.719], ["M7", 15.524, 121.719], ["M7", 26.324, 121.719], ["M7", 37.124, 121.719], ["M7", 47.924, 121.719], ["M7", 58.724, 121.719], ["M7", 69.524, 121.719], ["M7", 80.324, 121.719], ["M7", 91.124, 121.719], ["M7", 101.924, 121.719], ["M7", 112.724, 121.719], ["M7", 123.524, 121.719], ["M7", 134.324, 121.719], ["M7", 145.124, 121.719], ["M7", 155.924, 121.719], ["M7", 4.724, 141.719], ["M7", 15.524, 141.719], ["M7", 26.324, 141.719], ["M7", 37.124, 141.719], ["M7", 47.924, 141.719], ["M7", 58.724, 141.719], ["M7", 69.524, 141.719], ["M7", 80.324, 141.719], ["M7", 91.124, 141.719], ["M7", 101.924, 141.719], ["M7", 112.724, 141.719], ["M7", 123.524, 141.719], ["M7", 134.324, 141.719], ["M7", 145.124, 141.719], ["M7", 155.924, 141.719], ["M7", 4.724, 161.719], ["M7", 15.524, 161.719], ["M7", 26.324, 161.719], ["M7", 37.124, 161.719], ["M7", 47.924, 161.719], ["M7", 58.724, 161.719], ["M7", 69.524, 161.719], ["M7", 80.324, 161.719], ["M7", 91.124, 161.719], ["M7", 101.924, 161.719], ["M7", 112.724, 161.719], ["M7", 123.524, 161.719], ["M7", 134.324, 161.719], ["M7", 145.124, 161.719], ["M7", 155.924, 161.719]]
sources.VSS = [["M7", 4.052, 11.719], ["M7", 14.852, 11.719], ["M7", 25.652, 11.719], ["M7", 36.452, 11.719], ["M7", 47.252, 11.719], ["M7", 58.052, 11.719], ["M7", 68.852, 11.719], ["M7", 79.652, 11.719], ["M7", 90.452, 11.719], ["M7", 101.252, 11.719], ["M7", 112.052, 11.719], ["M7", 122.852, 11.719], ["M7", 133.652, 11.719], ["M7", 144.452, 11.719], ["M7", 155.252, 11.719], ["M7", 4.052, 31.719], ["M7", 14.852, 31.719], ["M7", 25.652, 31.719], ["M7", 36.452, 31.719], ["M7", 47.252, 31.719], ["M7", 58.052, 31.719], ["M7", 68.852, 31.719], ["M7", 79.652, 31.719], ["M7", 90.452, 31.719], ["M7", 101.252, 31.719], ["M7", 112.052, 31.719], ["M7", 122.852, 31.719], ["M7", 133.652, 31.719], ["M7", 144.452, 31.719], ["M7", 155.252, 31.719], ["M7", 4.052, 51.719], ["M7", 14.852, 51.719], ["M7", 25.652, 51.719], ["M7", 36.452, 51.719], ["M7", 47.252, 51.719], ["M7", 58.052, 51.719], ["M7", 68.852, 51.719], ["M7", 79.652, 51.719], ["M7", 90.452, 51.719], ["M7", 101.252, 51.719], ["M7", 112.052, 51.719], ["M7", 122.852, 51.719], ["M7", 133.652, 51.719], ["M7", 144.452, 51.719], ["M7", 155.252, 51.719], ["M7", 4.052, 71.719], ["M7", 14.852, 71.719], ["M7", 25.652, 71.719], ["M7", 36.452, 71.719], ["M7", 47.252, 71.719], ["M7", 58.052, 71.719], ["M7", 68.852, 71.719], ["M7", 79.652, 71.719], ["M7", 90.452, 71.719], ["M7", 101.252, 71.719], ["M7", 112.052, 71.719], ["M7", 122.852, 71.719], ["M7", 133.652, 71.719], ["M7", 144.452, 71.719], ["M7", 155.252, 71.719], ["M7", 4.052, 91.719], ["M7", 14.852, 91.719], ["M7", 25.652, 91.719], ["M7", 36.452, 91.719], ["M7", 47.252, 91.719], ["M7", 58.052, 91.719], ["M7", 68.852, 91.719], ["M7", 79.652, 91.719], ["M7", 90.452, 91.719], ["M7", 101.252, 91.719], ["M7", 112.052, 91.719], ["M7", 122.852, 91.719], ["M7", 133.652, 91.719], ["M7", 144.452, 91.719], ["M7", 155.252, 91.719], ["M7", 4.052, 111.719], ["M7", 14.852, 111.719], ["M7", 25.652, 111.719], ["M7", 36.452, 111.719], ["M7", 47.252, 111.719], ["M7", 58.052, 111.719], ["M7", 68.852, 111.719], ["M7", 79.652, 111.719], ["M7", 90.452, 111.719], ["M7", 101.252, 111.719], ["M7", 112.052, 111.719], ["M7", 122.852, 111.719], ["M7", 133.652, 111.719], ["M7", 144.452, 111.719], ["M7", 155.252, 111.719], ["M7", 4.052, 131.719], ["M7", 14.852, 131.719], ["M7", 25.652, 131.719], ["M7", 36.452, 131.719], ["M7", 47.252, 131.719], ["M7", 58.052, 131.719], ["M7", 68.852, 131.719], ["M7", 79.652, 131.719], ["M7", 90.452, 131.719], ["M7", 101.252, 131.719], ["M7", 112.052, 131.719], ["M7", 122.852, 131.719], ["M7", 133.652, 131.719], ["M7", 144.452, 131.719], ["M7", 155.252, 131.719], ["M7", 4.052, 151.719], ["M7", 14.852, 151.719], ["M7", 25.652, 151.719], ["M7", 36.452, 151.719], ["M7", 47.252, 151.719], ["M7", 58.052, 151.719], ["M7", 68.852, 151.719], ["M7", 79.652, 151.719], ["M7", 90.452, 151.719], ["M7", 101.252, 151.719], ["M7", 112.052, 151.719], ["M7", 122.852, 151.719], ["M7", 133.652, 151.719], ["M7", 144.452, 151.719], ["M7", 155.252, 151.719], ["M7", 4.052, 171.719], ["M7", 14.852, 171.719], ["M7", 25.652, 171.719], ["M7", 36.452, 171.719], ["M7", 47.252, 171.719], ["M7", 58.052, 171.719], ["M7", 68.852, 171.719], ["M7", 79.652, 171.719], ["M7", 90.452, 171.719], ["M7", 101.252, 171.719], ["M7", 112.052, 171.719], ["M7", 122.852, 171.719], ["M7", 133.652, 171.719], ["M7", 144.452, 171.719], ["M7", 155.252, 171.719]]

# resets, in both modes
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "line_rst_n", "reg_rst_n"]
reason = "asserted asynchronously, released through a two-stage reset synchronizer in its own domain"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
to = ["u_regs.u_request_sync.stage1"]
reason = "four-phase request into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
to = ["u_reg_port.u_acknowledge_sync.stage1"]
reason = "four-phase acknowledge back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata"]
reason = "access held stable from request to acknowledge, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_reg_port.cfg_rdata"]
reason = "read data held while the acknowledge is high, captured once the synchronized acknowledge is seen. It has no reset and changes only as an access is performed, and a core reset leaves a raised acknowledge up until the request falls"

# line FIFO, one per port
[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_line_fifo.write_code", "u_port*.u_line_fifo.write_clear"]
to = ["u_port*.u_line_fifo.u_write_pointer_sync.stage1"]
reason = "write pointer in a cyclic Gray code, one bit changes a step; write clear is a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_line_fifo.read_code", "u_port*.u_line_fifo.read_acknowledge"]
to = ["u_port*.u_line_fifo.u_read_pointer_sync.stage1"]
reason = "read pointer in a cyclic Gray code, one bit changes a step; clear acknowledge is a level"

[[crossing]]
scheme = "qualified"
from = ["u_port*.u_line_fifo.g_slot*.low_word", "u_port*.u_line_fifo.g_slot*.high_word"]
reason = "FIFO words and their first and last flags, read only at slots that the synchronized write pointer shows filled"

# frame strobe and the line reset seen in core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_line_out.frame_toggle"]
to = ["u_port*.u_map.u_frame_sync.stage1"]
reason = "frame strobe as a toggle, one change per 125 us frame. The clear by a line reset reaches the strobe a stage after the synchronized line reset masks strobes, and before the port copy of the line reset ends the mask"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_reset_sync.reset"]
to = ["u_line_reset_core_sync.stage1"]
reason = "synchronized line reset seen in core_clk"
