# fails: outline
# the core widened by ten sites, as if the outline had followed a larger netlist again
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 540}] [$core yMax]]
