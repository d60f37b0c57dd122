source flow/settings.tcl
source flow/common.tcl

set corner $::env(CORNER)
set lib_names [dict get {
    slow {}
    typ {
        stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C
        io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C
        bist_slow_1p08V_125C bist_typ_1p20V_25C}
    fast {
        stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
        io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
        bist_slow_1p08V_125C bist_fast_1p32V_m55C}
} $corner]

read_db $results/6_final.odb
foreach lib $slow_lib_files {
    read_liberty [string map $lib_names $lib]
}

# The model counts a port's driving cell into every arc, which would hide hold at the
# level above, so the board drivers are left out of its constraints.
set sdc [open $results/6_final.sdc]
set text [read $sdc]
close $sdc
regsub -all {\\\n\s*} $text " " text
set lines [split $text \n]
set model_sdc $scratch/6_final_model_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc [join [lsearch -all -inline -not -glob $lines set_driving_cell*] \n]
close $sdc
read_sdc $model_sdc
read_spef $results/6_final_$corner.spef

# write_timing_model puts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pyrite_$corner -cell_name $design $results/6_final_$corner.lib
