include = "signoff/hortator.limits.toml"
design = "design.json"
# The flat block has some 90,000 cells, and its netlist runs take longer
# than the tools' default time-outs allow.
patience = 3

# The database that the netlist checks read: the final one, or with
# -D stage=2_floorplan the floorplan's, so that CI searches the crossings
# of the synthesized netlist before any layout.
[vars]
stage = "6_final"

[files]
synth = "build/hortator/1_synth.v"
odb = "build/hortator/$stage.odb"
gds = "build/hortator/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hortator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hortator_shift.sdc"]

# SCAN PORTS
# In functional mode the scan ports keep the command port's budget. The SDC
# gives the pclk chain's ports the APB budget, which is larger.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# OTHER PORTS
# Clocks and resets take the interface ports' driver and load.
# Shift mode has no budgets of its own, so every port there keeps at least
# the tightest functional one.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAM MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, and the RTL ties scan_out low"

# PORTS THAT THE LOGIC DOES NOT USE
# The interface (sections Commands and APB registers) defines these bits as
# ignored on write and zero on read, so synthesis leaves them unread or
# tied low.
[[allow]]
what = "unread_input"
names = ["cmd_data[3]", "cmd_data[7]", "cmd_data[19]", "cmd_data[20]",
  "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]",
  "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]",
  "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]",
  "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]",
  "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]",
  "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]",
  "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]",
  "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]",
  "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]",
  "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]",
  "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "reserved bits of the command word, which the interface says are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "a transfer is taken from its setup phase and pready rises no earlier than its third access cycle, so penable adds nothing; registers are words, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has these bits: the gate table entries use bits 8:0 and 24:16 and the other registers fewer"

[[allow]]
what = "constant_output"
names = ["apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]",
  "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]",
  "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]",
  "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has these bits, and the interface says that undefined bits read zero"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request"]
reason = "APB request level, brought into clk by a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_acknowledge"]
reason = "core acknowledge level, brought into pclk by a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_write", "u_apb.apb_word_address", "u_apb.apb_write_data"]
reason = "held while the request is high, and taken by the core only on the synchronised request edge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_read_data"]
reason = "held while the acknowledge is high, and taken by the APB side only with the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync, rst_n on clk (a whole synchroniser for the core and one for each handshake output's gate) and presetn on pclk; on pclk rst_n goes through reset_sample, whose second stage changes only at pclk edges and is the only copy of the core reset that the APB slave's flops read"

# COVERAGE
# Each half of a merged row sums 32 groups, each below 2^23 in magnitude
# once scaled, so an accumulator stays below 2^28. Gates are below 2.0 (nine
# bits), so the gated sum stays below 2^38 and below 2^30 after the shift by
# 8. Legal traffic therefore never reaches either saturation branch.
[[coverage.exclude]]
module = "hortator_merge"
text = ["if (rounded > 34'sh0_7fff_ffff) begin", "end else if (rounded < -34'sh0_8000_0000) begin"]
reason = "merge saturation, which no legal pass can reach: the gated sum of two 1,024-column halves stays below 2^30"

# RELEASED VIEWS
# views/ holds the views of the run that views/README.rst names (make
# views-record); every rebuild's views must equal them. The GDS and the
# SPEF are too large to commit, and make view-hashes compares them with
# views/hortator.sha256.
[[rebuilt]]
committed = "views/hortator.lef"
built = "build/views/hortator.lef"

[[rebuilt]]
committed = "views/hortator.v"
built = "build/views/hortator.v"

[[rebuilt]]
committed = "views/hortator_*.lib"
built = "build/views/hortator_*.lib"

[[rebuilt]]
committed = "views/hortator_*.sdc"
built = "build/views/hortator_*.sdc"
