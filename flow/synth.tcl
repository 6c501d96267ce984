# ============================================================================
# synth.tcl : whole-design synthesis for LFE5U-85F
# ============================================================================

yosys -import

set build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set top    bourges_top
set files  {}
set list   [open rtl/files.f]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} { lappend files $line }
}
close $list

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# The primitive library is read twice: Yosys takes the cell models for
# mapping, and slang needs the parameter lists of the blackboxed primitives.
set cells [exec yosys-config --datdir]/ecp5
# FALLBACK=1 in the environment builds the fallback image
set fallback [expr {[info exists ::env(FALLBACK)] ? $::env(FALLBACK) : 0}]
read_verilog -lib -specify $cells/cells_sim.v $cells/cells_bb.v
read_slang --top $top -D SYNTHESIS -G FALLBACK=$fallback -v $cells/cells_bb.v {*}$files

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------
# The coarse stage is run by hand to leave out FSM extraction. On the
# placer's job registers it builds transition tables with 78 inputs and runs
# for hours, and re-encoding the few small state machines gains little.
synth_ecp5 -top $top -nowidelut -run begin:coarse
yosys proc -latches warn
check
flatten
tribuf -logic
deminout
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
share
# Compares against a constant are mapped to LUT trees, as synth_ecp5
# -cmp2softlogic does, because a carry chain and the cells that nextpnr adds
# around it take more logic cells.
techmap -map +/cmp2softlogic.v
techmap -map +/cmp2lut.v -D LUT_WIDTH=4
opt_expr
opt_clean
alumacc
opt
memory -nomap
opt_clean
synth_ecp5 -top $top -nowidelut -run map_ram: -json $build/synth/$top.json
tee -o $build/synth/stat.txt stat
