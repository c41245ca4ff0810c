# Slew and capacitance of the assembled design read flat, one corner a session (make flat-slew)
#
# The top's sign-off reads each slice by its Liberty view, whose input pins
# carry no slew limit, so the slew that a top net brings into a slice's
# first cell is judged only here, against the kit's Liberty limits.

source scripts/flat_load.tcl

set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts "flat electrical, mode $mode, corner $corner"
report_check_types -max_slew -max_capacitance -violators
puts "$slew pins over their slew limit, $cap over their capacitance limit"
puts "FLAT ELECTRICAL [expr {$slew || $cap ? "FAIL" : "PASS"}] $mode $corner"
exit [expr {$slew || $cap ? 1 : 0}]
