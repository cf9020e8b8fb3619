lassign $argv file_list sdc lib_dir out threads queues

# LIBRARIES
# RVT before LVT, so that registers and the first choice of each function are RVT.
# The SRAM views come last because the first library sets the units.
set cells {}
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend cells {*}[glob [file join $lib_dir SS asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]]
    }
}
# The make file names the configuration's SRAM masters.
set macros $::env(SRAM_MASTERS)
read_liberty {*}$cells
foreach macro $macros { read_liberty [file join $lib_dir $macro.lib] }

# Fractional drives, hold-only delay cells and flops with no scan twin are left out.
# Scan flops come in by the swap after the floorplan, clock gates only where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}

# SOURCES
set channel [open $file_list r]
set files [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
close $channel

# A behavioural SRAM model among the sources stays a black box of its Liberty view.
set boxes {}
foreach file $files {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    foreach macro $macros {
        if {[regexp "\\mmodule\\s+$macro\\M" $text]} { lappend boxes -blackbox $macro }
    }
}
read_rtl -top vblk_xlat -parameter NUM_QUEUES=$queues {*}$boxes {*}$files

# REGISTERS
# Registers keep their names and are never joined or inverted, so that the scan swap,
# the chains and the equivalence proof see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages [file join $out stages]
report_results
report_cell_usage > [file join $out cells.rpt]
report_design_area > [file join $out area.rpt]
report_checks -path_count 20 > [file join $out timing.rpt]
write_netlist [file join $out vblk_xlat.v]
