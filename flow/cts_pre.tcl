# SRAM clock pins leave the clock net before the tree is built
#
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers,
# and hold repair would pay for it. They rejoin on the register tree after the build.

set ::sram_clock_pins {}
set block [ord::get_db_block]

# The register regions only steer placement. Tree and repair buffers would join their groups and be legalized
# outside them, so the regions are taken off before the tree is built.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
