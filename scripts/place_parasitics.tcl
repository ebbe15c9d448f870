foreach lef $::env(PARASITICS_LEF) {
  read_lef $lef
}
foreach lib $::env(PARASITICS_LIBERTY) {
  read_liberty $lib
}
read_def $::env(PARASITICS_DEF)
source $::env(PARASITICS_RC)

# no constraints are read, so that nets held constant in one mode, such as
# the scan enable tree, get their wires too
estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
