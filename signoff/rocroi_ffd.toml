# ----------------------------------------------------------------------------
# rocroi_ffd.toml : sign-off configuration of the rocroi_ffd level
# ----------------------------------------------------------------------------

include = "signoff/rocroi_ffd.limits.toml"
design  = "design.json"
patience = 4

[vars]
build = "build/rocroi_ffd"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# ---------------------------------------------------------------- power

[power]
workload = "test=workload"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = ["apb_pready"]
reason = "the APB slave has no wait states, so pready is high in every access phase"

[[allow]]
what   = "constant_output"
names  = ["evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[58]", "evt_data[59]", "evt_data[62]", "evt_data[63]"]
reason = "reserved fields of the event word read 0, and the two event types leave the type field's top bits 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]"]
reason = "registers are word aligned, and no register has a field in write-data bits 13 to 15"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_rx_reset.u_first", "u_rx_reset.u_second"]
modes  = ["func"]
reason = "reset port into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_first", "u_core_reset.u_second"]
modes  = ["func"]
reason = "reset port into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.u_first", "u_apb_reset.u_second"]
modes  = ["func"]
reason = "reset port into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset.release_pipe[1]_reg", "u_core_reset.release_pipe[1]_reg", "u_rx_reset.release_pipe[1]_reg"]
reason = "each domain's reset state enters two-flop synchronizers in the other domains"

[[crossing]]
scheme = "synchroniser"
from   = ["gen_stream[*].u_col_buffer.gen_rd_sync[*].u_sync.async_in_reg", "gen_stream[*].u_col_buffer.gen_wr_sync[*].u_sync.async_in_reg",
          "u_tile_fifo.gen_rd_sync[*].u_sync.async_in_reg", "u_tile_fifo.gen_wr_sync[*].u_sync.async_in_reg",
          "u_core_config.acknowledge_toggle_reg", "u_core_config.request_toggle_reg",
          "u_core_status.acknowledge_toggle_reg", "u_core_status.request_toggle_reg",
          "u_rx_config.acknowledge_toggle_reg", "u_rx_config.request_toggle_reg",
          "u_rx_status.acknowledge_toggle_reg", "u_rx_status.request_toggle_reg",
          "gen_unfinished_sync[*].u_sync.async_in_reg"]
reason = "Gray-coded FIFO and line pointers, handshake toggles and each stream's unfinished-frame level, each bit through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_tile_fifo.entry[*][*]_reg"]
to     = ["pop_record[*]_reg"]
reason = "tile records are written before the Gray write pointer moves and read behind its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_config.held_data[*]_reg", "u_core_config.held_data[*]_reg"]
to     = ["rx_cfg[*]_reg", "core_cfg[*]_reg"]
reason = "the configuration is held stable from the request toggle to the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_status.held_status[*]_reg", "u_rx_status.held_flag[*]_reg", "u_core_status.held_status[*]_reg", "u_core_status.held_flag[*]_reg"]
to     = ["apb_rx_status[*]_reg", "apb_rx_flag[*]_reg", "apb_core_status[*]_reg", "apb_core_flag[*]_reg", "u_apb.evt_overflow_reg"]
reason = "status and error flags are held stable from the request toggle to the acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["test_trigger"]
to     = ["u_core_ctrl.u_trigger_sync.stage1_reg", "u_rx_ctrl.u_trigger_sync.stage1_reg"]
modes  = ["capture"]
reason = "the capture trigger enters a two-flop synchronizer on each raw functional clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n", "presetn"]
modes  = ["capture"]
reason = "in test mode the resets bypass their synchronizers and the tester holds them during capture"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["capture"]
reason = "scan_out is observed only in shift; in capture the chain tails are not read at speed"

# ---------------------------------------------------------------- faults

# CTRL.CLASS_EN loaded from a reserved bit of the write data: test=config writes CTRL with every
# bit but bit 0 set and with bit 0 alone, and checks the read-back and the class events.
[[fault]]
name  = "class_en_from_bit_1"
patch = "tests/cases/faults/apb_class_en_bit1.patch"
fails = "bench:run/test=config"
