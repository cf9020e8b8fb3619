set lib_dir $::env(LIB_DIR)
set corner $::env(LEAKAGE_CORNER)

# VIEWS
# Leakage does not depend on activity, so the netlist alone serves. The SRAM views are typical only
# and stand in at every corner.
set libraries [lsort [glob -nocomplain $lib_dir/$corner/*.lib]]
if {![llength $libraries]} { puts "FAIL no Liberty files for corner $corner in $lib_dir"; exit 1 }
foreach file $libraries { read_liberty $file }
foreach master $::env(SRAM_MASTERS) { read_liberty $lib_dir/$master.lib }
if {![file exists $::env(LEAKAGE_NETLIST)]} { puts "FAIL $::env(LEAKAGE_NETLIST) is missing"; exit 1 }
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_DESIGN)

# LEAKAGE BY GROUP
with_output_to_variable report { report_power -digits 6 }
set found 0
foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
        puts [format "%s %s leakage_uw %.2f" $corner $group [expr {$leakage * 1e6}]]
        incr found
    }
}
if {$found != 4} { puts "FAIL the power report has $found of 4 groups"; exit 1 }
