set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(ABSTRACT_DIR)/fakeregfile_128x64.lef
read_def $::env(DEF)

# cells, macros, pins and blockages, with the grid above M4 hidden unless
# the caller names other layers
set hidden {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
if {[info exists ::env(HIDDEN_LAYERS)]} {
    set hidden $::env(HIDDEN_LAYERS)
}
set view {}
foreach layer $hidden {
    lappend view -display_option [list "Layers/$layer" false]
}
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$view $::env(IMAGE)

# estimated routing congestion (RUDY) of the placement
if {[info exists ::env(CONGESTION_IMAGE)]} {
    save_image -resolution $resolution {*}$view -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
        $::env(CONGESTION_IMAGE)
}
