# ----------------------------------------------------------------------------
# wider_core.tcl : placed database with the core two sites wider
# ----------------------------------------------------------------------------

# The floorplan check must reject this copy, since the outline is fixed since RTL freeze.
# expected failure: not the fixed
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set step  108
$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $step}] [$core yMax]]
puts "core widened by [expr {$step / 1000.0}] um"

write_db $::env(SCRATCH_DB)
