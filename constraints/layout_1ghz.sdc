# Units are ps and fF, as in the ASAP7 libraries.
# The 1 GHz grade: core_clk at 1000 ps with 30 ps (3%) of setup uncertainty. Everything else is the
# 900 MHz grade's layout constraints, read next.
set core_period_ps 1000
set core_setup_uncertainty_ps 30
source [file join [file dirname [info script]] layout.sdc]
