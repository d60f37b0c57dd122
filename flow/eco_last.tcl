# The last func round: flow/eco.tcl with repair_timing held from pin swaps.
# In run S9 this round's setup repair chose a pin swap on the CPU operand path from the
# instruction queue head to x_rs2_value[23], and OpenROAD stopped on signal 11 inside the swap
# (dbITerm::disconnect calling GlobalRouter::addDirtyNet). The earlier rounds made no swap and
# run flow/eco.tcl as it is.
rename repair_timing repair_timing_with_swaps
proc repair_timing {args} {
    repair_timing_with_swaps -skip_pin_swap {*}$args
}
source flow/eco.tcl
