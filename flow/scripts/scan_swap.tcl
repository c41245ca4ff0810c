# Scan flop swap: every DFFHQN becomes the SDFH of its size and Vt
# scan_replace crashes on ASAP7, and swapMaster refuses masters with other
# pins, so each flop is rebuilt by hand. Until the chains are stitched by
# location, SE takes scan_en and SI takes the flop's own QN, which holds it
# in shift mode and adds no wire for the placer to pull on.

source flow/scripts/kit.tcl
read_db $::env(KELVIN_IN)

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set scan_enable [port_net $block scan_en]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

write_db $::env(KELVIN_OUT)
