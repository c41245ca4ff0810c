# The strip along the slice's spine edge where M4 carries no signal wire
#
# It spans the channel between the memory columns, from the west column's
# halo to the east column's, and pin_strip um up from the edge. The routed
# slice keeps its wires off M4 there, and its abstract leaves M4 open there
# but for the grid's own shapes, so that the top can reach the M3 pins
# through it. With M4 closed over the whole slice the top found no access
# point to one M3 pin (DRT-0073), a different pin each time the pins moved.

set pin_strip 0.5
set strip_halo 2.0

proc pin_strip_box {} {
    global pin_strip strip_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set x1 [$die xMin]
    set x2 [$die xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] > [$die yMin] + $dbu} continue
        if {[$box xMax] < $middle} {
            set x1 [expr {max($x1, [$box xMax] + round($strip_halo * $dbu))}]
        } else {
            set x2 [expr {min($x2, [$box xMin] - round($strip_halo * $dbu))}]
        }
    }
    return [list $x1 [$die yMin] $x2 [expr {[$die yMin] + round($pin_strip * $dbu)}]]
}
