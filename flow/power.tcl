# ==============================================================
#  power.tcl
#  Power grid stage
# ==============================================================
source [file dirname [info script]]/common.tcl

load_stage 2_floorplan
source [file dirname [info script]]/[dict get $cfg PDN_SCRIPT]

# A top fed from bumps has no supply pins, so its nets are checked without them
foreach net {VDD VSS} {
    if {[llength [[[ord::get_db_block] findNet $net] getBTerms]]} {
        check_power_grid -net $net
    } else {
        check_power_grid -net $net -dont_require_terminals
    }
}

write_db $build/3_pdn.odb
