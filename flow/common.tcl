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

# Stages from the clock tree on time the slow and fast corners together
set corners {}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
}
if {[llength $corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        set prefix [string toupper $corner]
        foreach lib [concat $::env(${prefix}_LIBS) $::env(MACRO_${prefix}_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
        read_liberty $lib
    }
}

# A tool's own settings for a step come from a hook script of that name, if
# the tool include names a hook folder and the folder has one
proc run_hook {name} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
        uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
    }
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
}

proc read_mode_sdc {} {
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
