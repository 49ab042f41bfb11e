# One level's constraints in one mode at one corner, written back by the timer once it has read them
# on the final layout. The port budgets then name the reference register that the constraints chose.

set level $env(HANDOFF_LEVEL)
set corner $env(HANDOFF_CORNER)
source flow/handoff/corner_kit.tcl

# Layout
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $env(HANDOFF_DEF)
read_spef $env(HANDOFF_SPEF)

# Constraints, read behind the clock tree with the clocks propagated, as sign-off reads them
# The functional files come with their grade file ahead of them.
set ::clock_tree_built 1
foreach file $env(HANDOFF_CONSTRAINTS) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $env(HANDOFF_RESOLVED)
puts "resolved: $level [join $env(HANDOFF_CONSTRAINTS) {, }] at the $corner corner"
