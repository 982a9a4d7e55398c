# Read a spliced layout

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_lef $abstract.lef
}
read_def $::env(FLOW_DEF)
write_db $build/eco.odb
