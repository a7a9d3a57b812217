# ============================================================================
# image.tcl
# Layout picture of the placed level
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit   $::env(FLOW_HOME)/platforms/asap7
source $::env(CONFIG)

# The placed level unless a later checkpoint is named
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
set picture $build/reports/$level.png
if {$stage ne "4_place"} {
  set picture $build/reports/${level}_$stage.png
}

read_db $build/$stage.odb
write_def $build/${stage}_image.def

set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt $place_vts {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$macro_lefs

exec klayout -zz -r flow/common/image.py -rd layout=$build/${stage}_image.def \
  -rd png=$picture -rd lefs=[join $lefs] >@ stdout 2>@ stderr
puts "picture: $picture, [file size $picture] bytes"
