# Scan flops in place of the plain ones, before the first placement
#
# SDFHx* is the scan twin of DFFHQNx* (same D, CLK and QN, plus SE and SI). The few flops with an
# asynchronous reset have no twin, so each gets a multiplexer ahead of D built from AO22 and a shared
# inverted scan_en. Scan inputs stay open until the chains are stitched after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan swap: the scan_en port has no net"
}

# Plain flops to scan flops
set swapped 0
set async_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavor]} {
        # The twin has more pins, which swapMaster refuses, so the flop is made anew under its own name.
        set name [$inst getName]
        set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
        $inst rename "${name}_plain"
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_${flavor}] $name]
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_en_net
        odb::dbInst_destroy $inst
        incr swapped
    } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_} $master]} {
        lappend async_flops $inst
    }
}

# Multiplexer ahead of each flop with an asynchronous reset
set scan_en_n [odb::dbNet_create $block scan_en_n]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
[$inverter findITerm A] connect $scan_en_net
[$inverter findITerm Y] connect $scan_en_n
foreach flop $async_flops {
    set name [$flop getName]
    set d_pin [$flop findITerm D]
    set d_net [$d_pin getNet]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] "${name}_scan_mux"]
    set mux_net [odb::dbNet_create $block "${name}_scan_d"]
    $d_pin disconnect
    [$mux findITerm A1] connect $scan_en_net
    [$mux findITerm B1] connect $scan_en_n
    [$mux findITerm B2] connect $d_net
    [$mux findITerm Y] connect $mux_net
    $d_pin connect $mux_net
}

# Clock gates open while shifting
set gates 0
set loose {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set old [$se getNet]
    if {$old eq $scan_en_net} continue
    $se disconnect
    $se connect $scan_en_net
    incr gates
    if {$old ne "NULL" && [lsearch -exact $loose $old] < 0} {
        lappend loose $old
    }
}

# Tie cells that held the gates' test enables low
foreach net $loose {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $net
    }
}

puts "scan swap: $swapped scan flops, [llength $async_flops] multiplexers ahead of reset flops, $gates clock gates on scan_en"
