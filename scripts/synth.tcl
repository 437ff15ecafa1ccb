# ============================================================================
# synth.tcl : Yosys synthesis of the whole design for the ECP5
# ============================================================================

set top  $::env(TOP)
set out  $::env(OUT)
set rtl  [split [string trim $::env(RTL)]]

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
yosys read_slang --top $top {*}$rtl
yosys hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Map to the device
# ----------------------------------------------------------------------------
yosys synth_ecp5 -top $top -nowidelut -json $out/$top.json

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
yosys tee -q -o $out/stat.txt stat
yosys tee -q -o $out/stat.json stat -json
yosys tee -q -o $out/check.txt check -assert
