# ============================================================================
# xbar_slice.toml : sign-off configuration of the slice
# ============================================================================

include  = "signoff/xbar_slice.limits.toml"
design   = "design.json"
# The func constraint audit at SS takes over two hours on the 4,117 ports:
# run r06 stopped it at 120 minutes with patience 2, it took about 130 minutes
# in run r07, and on the 2.0 GHz cores of run r12 it had checked 1,941 of the
# 4,117 ports of its second pass when patience 3 stopped it at 180 minutes.
# Patience 6 gives that session 360 minutes.
patience = 6

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/xbar_slice.v"
def   = "build/layout/6_final.def"
gds   = "build/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The scan ports are idle in func mode and are timed on ck_core at a quarter
# of its period; in shift mode every port is timed on scan_clk.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.235]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.235]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_tsv_n", "rst_mgt_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own 2-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["scan_mode"]
modes  = ["func"]
reason = "scan_mode clears the root switch's 2-stage ck_core enable synchronizer at once, which releases it on ck_core edges; every other reader takes the pin behind the buffer that the func constraints hold"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["host0_req_cmd[35]", "host0_req_cmd[34]", "host1_req_cmd[35]", "host1_req_cmd[34]",
          "host2_req_cmd[35]", "host2_req_cmd[34]", "host3_req_cmd[35]", "host3_req_cmd[34]",
          "host0_req_cmd[26]", "host1_req_cmd[27]", "host1_req_cmd[26]",
          "host2_req_cmd[27]", "host2_req_cmd[26]", "host3_req_cmd[27]", "host3_req_cmd[26]"]
reason = "the slice replaces the tag's port field (bits 35:34) with its port number, and the mapping table indexes only the low four bank bits (MAP_DEPTH 16), whose entry replaces the whole bank field (bits 27:22); bit 27 of port 0 is read as the write flag of configuration packets"

[[allow]]
what   = "constant_output"
names  = ["dg0_cmd[23]", "dg0_cmd[22]", "dg0_cmd[21]", "dg0_cmd[20]", "dg0_cmd[19]", "dg0_cmd[18]", "dg0_cmd[17]", "dg0_cmd[16]",
          "dg0_cmd[15]", "dg0_cmd[14]", "dg0_cmd[13]", "dg0_cmd[12]", "dg0_cmd[11]", "dg0_cmd[10]", "dg0_cmd[9]", "dg0_cmd[8]",
          "dg0_cmd[7]", "dg0_cmd[6]", "dg0_cmd[5]", "dg0_cmd[4]", "dg0_cmd[3]", "dg0_cmd[2]", "dg0_cmd[1]", "dg0_cmd[0]",
          "dg1_cmd[23]", "dg1_cmd[22]", "dg1_cmd[21]", "dg1_cmd[20]", "dg1_cmd[19]", "dg1_cmd[18]", "dg1_cmd[17]", "dg1_cmd[16]",
          "dg1_cmd[15]", "dg1_cmd[14]", "dg1_cmd[13]", "dg1_cmd[12]", "dg1_cmd[11]", "dg1_cmd[10]", "dg1_cmd[9]", "dg1_cmd[8]",
          "dg1_cmd[7]", "dg1_cmd[6]", "dg1_cmd[5]", "dg1_cmd[4]", "dg1_cmd[3]", "dg1_cmd[2]", "dg1_cmd[1]", "dg1_cmd[0]",
          "dg2_cmd[23]", "dg2_cmd[22]", "dg2_cmd[21]", "dg2_cmd[20]", "dg2_cmd[19]", "dg2_cmd[18]", "dg2_cmd[17]", "dg2_cmd[16]",
          "dg2_cmd[15]", "dg2_cmd[14]", "dg2_cmd[13]", "dg2_cmd[12]", "dg2_cmd[11]", "dg2_cmd[10]", "dg2_cmd[9]", "dg2_cmd[8]",
          "dg2_cmd[7]", "dg2_cmd[6]", "dg2_cmd[5]", "dg2_cmd[4]", "dg2_cmd[3]", "dg2_cmd[2]", "dg2_cmd[1]", "dg2_cmd[0]",
          "dg3_cmd[23]", "dg3_cmd[22]", "dg3_cmd[21]", "dg3_cmd[20]", "dg3_cmd[19]", "dg3_cmd[18]", "dg3_cmd[17]", "dg3_cmd[16]",
          "dg3_cmd[15]", "dg3_cmd[14]", "dg3_cmd[13]", "dg3_cmd[12]", "dg3_cmd[11]", "dg3_cmd[10]", "dg3_cmd[9]", "dg3_cmd[8]",
          "dg3_cmd[7]", "dg3_cmd[6]", "dg3_cmd[5]", "dg3_cmd[4]", "dg3_cmd[3]", "dg3_cmd[2]", "dg3_cmd[1]", "dg3_cmd[0]"]
reason = "bits 23:0 of the die command are reserved and driven zero"
