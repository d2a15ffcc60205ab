# ==============================================================================
# synth.tcl                gatesyn script for the flat slice
# ==============================================================================
# gatesyn tools/synth.tcl NETLIST STAGES SDC FILES..

lassign $argv netlist stages sdc
set sources [lrange $argv 3 end]

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units, so a cell library leads and the SRAMs close.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $nldm/fakeram7_64x256.lib

# Weak cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops are swapped in by the layout flow, so synthesis maps to their
# plain twins only. DFFHQx4 and DFFLQx4 have Q where every scan flop has QN,
# so they would have no twin. DFFASRHQNx1 stays for the reset synchronizers,
# which are not scanned.
set_dont_use {SDF* DFFHQx4* DFFLQx4*}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Keep every register of the RTL by name and polarity, also constant and
# equal ones, so that equivalence and sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Read and build
# ------------------------------------------------------------------------------

read_rtl -top xbar_slice {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages

report_results
report_cell_usage
write_netlist $netlist
