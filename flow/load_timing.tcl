# Timing views of one corner, constraints and wire estimates

set role [dict get {SS slow TT typical FF fast} $::env(CORNER)]
foreach lib [concat $tech(libs_$role) $tech(macro_libs)] {
  read_liberty $lib
}
foreach lib $block_libs {
  read_liberty $lib
}
set_dont_use $tech(dont_use)

read_sdc $::env(SDC_FILE)
source $tech(layer_rc)
