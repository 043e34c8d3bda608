# ==============================================================
#  common.tcl
#  Design loading shared by the layout stages
# ==============================================================

proc read_config {path} {
    set settings {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $channel
    return $settings
}

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set cfg      [read_config $::env(LEVEL_CONFIG)]

set_thread_count $::env(THREADS)

# --------------------------------------------------------------
#  Views
# --------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
}

proc read_mode_sdc {} {
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
