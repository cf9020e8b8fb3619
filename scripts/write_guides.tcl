source [file dirname [info script]]/../flow/common.tcl
read_layouts
read_db $flow_dir/$::env(GUIDE_STAGE).odb
write_guides $::env(GUIDE_FILE)
