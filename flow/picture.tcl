# ==============================================================
#  picture.tcl
#  Layout picture of a level
# ==============================================================
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The grid would hide the cells, so its wires are dropped in this session only
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

set resolution 0.2
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
