set platform [file normalize [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "build/platform"}]]
set results [file normalize [expr {[info exists env(RESULTS_DIR)] ? $env(RESULTS_DIR) : "build/flow"}]]
set def_file [expr {[info exists env(PICTURE_DEF)] ? $env(PICTURE_DEF) : "$results/3_place.def"}]
set image [expr {[info exists env(PICTURE_FILE)] ? $env(PICTURE_FILE) : "$results/place.png"}]

source $platform/platform.tcl
read_lef $platform_tech_lef
foreach lef [concat $platform_cell_lefs $platform_macro_lefs] {
  read_lef $lef
}
read_def $def_file

# VIEW
# Cells, macros, the keep-out and the M7 supply straps, or with
# PICTURE_ROUTING set every routing layer of the finished layout
set view {}
if {[info exists env(PICTURE_ROUTING)] && $env(PICTURE_ROUTING)} {
  set controls {
    "Layers/*" true
    "Instances/Physical/*" false
    "Misc/Scale bar" true
  }
} else {
  set controls {
    "Layers/*" false
    "Layers/M7" true
    "Instances/Physical/*" false
    "Misc/Instances/Blockages" true
    "Misc/Scale bar" true
  }
}
foreach {control visible} $controls {
  lappend view -display_option [list $control $visible]
}
save_image -resolution 0.1 {*}$view $image
puts "wrote $image"
