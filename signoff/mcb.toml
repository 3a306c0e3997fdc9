# ------------------------------------------------------------------------------
# mcb.toml : sign-off configuration of the mcb block
# ------------------------------------------------------------------------------
include = "signoff/mcb.limits.toml"
design  = "design.json"
patience = 8

[files]
synth = "build/mcb/synth/mcb_synth.v"
odb   = "build/mcb/final/mcb_final.odb"
gds   = "build/mcb/final/mcb_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_pause_sync.pause_capture", "u_pause_sync.capture_valid"]
reason = "each pause level and the PFC valid flag enter clk_core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level"]
reason = "the register request enters clk_core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.done_level"]
reason = "the access done flag returns to clk_reg through a two-stage synchronizer"

# Synthesis names the request registers after the outputs that they drive.
[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_we", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "held stable from the request until the done flag returns, and used in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.response_data"]
reason = "held from the edge that first raises the done flag of a request until the request falls, through a core reset too, and loaded into reg_rdata only after the synchronized done flag"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pfc_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset pin enters every domain that it resets through a reset synchronizer on that domain's clock"

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and the scan enable tree are inserted by the flow after synthesis"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["wr_header[17]", "wr_header[18]", "wr_header[19]", "wr_header[20]",
          "wr_header[21]", "wr_header[22]", "wr_header[23]", "wr_header[24]",
          "wr_header[25]", "wr_header[26]", "wr_header[27]", "wr_header[28]",
          "wr_header[29]", "wr_header[30]", "wr_header[31]"]
reason = "header bits 31:17 are reserved: the write port neither stores nor decodes them"

# ------------------------------------------------------------------------------
# Ports without a budget
# ------------------------------------------------------------------------------
# Clock, reset and test pins, the scan ports outside shift mode and the
# functional ports in shift mode are driven and loaded like the budgeted
# ports. The SDC bounds their paths with maximum delays.
[[timing.port]]
name   = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "rst_*"
modes    = ["func"]
input_ns = [0.0, 0.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 0.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name    = "wr_*"
modes   = ["shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "rd*"
modes   = ["shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "pr_*"
modes   = ["shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "pfc_pause*"
modes   = ["shift"]
driver  = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = "reg_*"
modes   = ["shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The block is fed where the straps of the level above cross its M9 pins,
# taken as every sixth M9 strap of each net in two rows, 43.2 um by 71.3 um
# apart.
[power]
sources.VDD = [
    ["M9", 18.16, 35.64],
    ["M9", 61.36, 35.64],
    ["M9", 104.56, 35.64],
    ["M9", 147.76, 35.64],
    ["M9", 190.96, 35.64],
    ["M9", 234.16, 35.64],
    ["M9", 277.36, 35.64],
    ["M9", 18.16, 106.92],
    ["M9", 61.36, 106.92],
    ["M9", 104.56, 106.92],
    ["M9", 147.76, 106.92],
    ["M9", 190.96, 106.92],
    ["M9", 234.16, 106.92],
    ["M9", 277.36, 106.92]]
sources.VSS = [
    ["M9", 14.96, 35.64],
    ["M9", 58.16, 35.64],
    ["M9", 101.36, 35.64],
    ["M9", 144.56, 35.64],
    ["M9", 187.76, 35.64],
    ["M9", 230.96, 35.64],
    ["M9", 274.16, 35.64],
    ["M9", 14.96, 106.92],
    ["M9", 58.16, 106.92],
    ["M9", 101.36, 106.92],
    ["M9", 144.56, 106.92],
    ["M9", 187.76, 106.92],
    ["M9", 230.96, 106.92],
    ["M9", 274.16, 106.92]]
