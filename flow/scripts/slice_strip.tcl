# The strip along the slice's spine edge where M4 carries no signal wire
#
# It spans the channel between the memory columns, from the west column's
# halo to the east column's, and pin_strip um up from the edge. The routed
# slice keeps its own M4 wires out of it, so that its M3 pins are reached
# from inside along their own tracks. The abstract keeps M4 closed over the
# whole slice: the top reaches the pins from below, and a strip left open
# in the abstract let the top run wires along it into neighbouring pins.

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
