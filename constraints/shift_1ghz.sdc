# Units are ps and fF, as in the ASAP7 libraries.
# The 1 GHz grade: core_clk at 1000 ps, which bounds the crossings. Everything else is the
# 900 MHz grade's shift constraints, read next.
set core_period_ps 1000
source [file join [file dirname [info script]] shift.sdc]
