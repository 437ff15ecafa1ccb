# ============================================================================
# synth.tcl : Yosys synthesis of the whole design for the ECP5
# ============================================================================

set top  $::env(TOP)
set out  $::env(OUT)
set rtl  [split [string trim $::env(RTL)]]

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
# Device primitives are elaborated as black boxes from Yosys's own cell
# declarations, because slang sees no parameters on a Yosys -lib black box.
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set boxes {}
foreach model [lsort [glob sim/ecp5/*.v]] {
    lappend boxes --blackboxed-module [file rootname [file tail $model]]
}
set includes {}
foreach folder [lsort -unique [lmap header [glob -nocomplain rtl/*/*.svh] {file dirname $header}]] {
    lappend includes -I $folder
}
yosys read_slang --keep-hierarchy --top $top {*}$boxes {*}$includes {*}$rtl $cells
yosys hierarchy -check -top $top

# The port engines stay modules, so that no logic is shared or merged between
# two ports and every cell keeps its port's path for the pre-place script.
# synth_ecp5 flattens everything else.
yosys setattr -mod -set keep_hierarchy 1 {port_engine$*}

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
