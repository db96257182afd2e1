# SRAM rows: the eight cache banks across the middle, the eight staging banks flush with the north edge
#
# Each row is four mirrored pairs, the left SRAM flipped (MY) so that both face the pin channel between
# them. Banks go west to east in the order of their instance names.

source $::env(FLOORPLAN_TCL_DATA)

proc place_sram_row {master row_y} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set names [lsort -dictionary $names]
    if {[llength $names] != [llength $::floorplan(slots)]} {
        error "macro placement: [llength $names] instances of $master for [llength $::floorplan(slots)] slots"
    }
    foreach name $names slot $::floorplan(slots) {
        lassign $slot x orient
        place_macro -macro_name $name -location [list $x $row_y] -orientation $orient
        puts "macro placement: $name ($master) at $x $row_y $orient"
    }
}

place_sram_row fakeram_256x128 $::floorplan(cache_y)
place_sram_row fakeram_256x64 $::floorplan(staging_y)
