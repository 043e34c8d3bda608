# ==============================================================
#  pdn_engine.tcl
#  Partition grid: M1 rails to an M5/M6 mesh
# ==============================================================

# --------------------------------------------------------------
#  Supply nets
# --------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------
#  Rows and mesh
# --------------------------------------------------------------
# The M6 straps are the supply pins that the top lands on from M7. They stop
# at the core, because at the outline they would cover the west edge's M6
# signal pins and leave the router no way into them.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------
#  Macros
# --------------------------------------------------------------
# M5 straps cross the macros' M4 supply bars, and the mesh's M6 lands on them
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_cells [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -name macros -cells [lsort -unique $macro_cells] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
