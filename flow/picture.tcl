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

# The cell picture leaves out the signal wires and the supply pins too, so
# that the macros, the west pin edge and the placement show
if {[info exists ::env(CELLS_ONLY)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[$net isSpecial]} {
            foreach port [$net getBTerms] {
                foreach pin [$port getBPins] {
                    odb::dbBPin_destroy $pin
                }
            }
        }
    }
}

set resolution 0.2
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
