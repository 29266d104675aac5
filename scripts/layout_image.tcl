# LAYOUT PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(IMAGE_DEF)

# The picture is drawn once the viewer is up, so the settings go in with it
set draw {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::fit
}
append draw "save_image -resolution 0.7 [file normalize $::env(IMAGE_PNG)]"
gui::show $draw false
