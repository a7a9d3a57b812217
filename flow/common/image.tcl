# ============================================================================
# image.tcl
# Layout picture of the placed level
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit   $::env(FLOW_HOME)/platforms/asap7
source $::env(CONFIG)

read_db $build/4_place.odb
write_def $build/4_place.def

set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt $place_vts {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$macro_lefs

exec klayout -zz -r flow/common/image.py -rd layout=$build/4_place.def \
  -rd png=$build/reports/$level.png -rd lefs=[join $lefs] >@ stdout 2>@ stderr
puts "picture: $build/reports/$level.png, [file size $build/reports/$level.png] bytes"
