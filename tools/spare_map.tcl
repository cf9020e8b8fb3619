lassign $argv cone lib_dir mix out

# LIBRARIES
# Both Vt libraries are read, because the cone of the new netlist may hold LVT gates, and only the
# masters of the spare mix are left free.
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob [file join $lib_dir SS asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]]
    }
}
set spares {}
set channel [open $mix r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\w+)\s+(\w+_ASAP7_75t_[RL])\s+\d+\s*$} $line -> kind master] && $kind ne "flop"} {
        lappend spares $master
    }
}
close $channel
if {![llength $spares]} { error "spare_map: no gate kinds in $mix" }
set_dont_use *
unset_dont_use $spares

# MAPPING
# No clock is given, so the cone is built for the fewest cells.
read_rtl -top status_cone $cone
synthesize -goal area -effort max
report_cell_usage
write_netlist -noattr $out
