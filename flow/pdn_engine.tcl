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

# Straps of 0.216 um rather than 0.12 um double the cuts of V5 and of the
# stack down to M2. Rows that end against a macro are fed from one side
# only, and at 0.12 um their cells dropped 0.49% on VSS.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------
#  Macros
# --------------------------------------------------------------
# M5 straps cross the macros' M4 supply bars, and the mesh's M6 lands on them.
# Each macro draws about 7.7 mW whatever its size, so the straps are twice
# as dense as the core's. The 6 um wide queue macro got only three VDD
# straps at the core's pitch and dropped 1.0%.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_cells [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -name macros -cells [lsort -unique $macro_cells] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
