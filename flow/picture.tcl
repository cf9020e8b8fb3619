set kit $::env(KIT_DIR)
set flow_dir [file normalize $::env(FLOW_DIR)]
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_64x256} { read_lef $kit/lef/$master.lef }
read_def $flow_dir/6_scan_stitch.def

save_image -resolution 0.1 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $flow_dir/6_scan_stitch.png
