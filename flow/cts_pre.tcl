# SRAM clock pins leave the clock net before the tree is built
#
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers,
# and hold repair would pay for it. They rejoin on the register tree after the build.

set ::sram_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
