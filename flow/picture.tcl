set kit $::env(KIT_DIR)
set flow_dir [file normalize $::env(FLOW_DIR)]
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master $::env(SRAM_MASTERS) { read_lef $kit/lef/$master.lef }
set stage 6_scan_stitch
if {[info exists ::env(PICTURE_STAGE)]} { set stage $::env(PICTURE_STAGE) }
read_def $flow_dir/$stage.def

# The placed view shows cells alone, the routed view its signal wires too.
set wires [expr {$stage eq "6_scan_stitch" ? "false" : "true"}]
set resolution 0.1
set picture $flow_dir/$stage.png
if {[info exists ::env(PICTURE_FILE)]} {
    set resolution 0.4
    set picture $::env(PICTURE_FILE)
}
save_image -resolution $resolution -display_option [list Nets/Signal $wires] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $picture
