# Reads the database that DESIGN_DB names, else the latest of the given
# stages' databases, and returns its path. A DEF is read with the platform's
# wire parasitics for placement estimates.
proc read_stage_design {stages what} {
    set design ""
    if {[info exists ::env(DESIGN_DB)]} {
        set design $::env(DESIGN_DB)
    } else {
        foreach stage $stages {
            if {[file exists $::build_dir/$stage.odb]} {
                set design $::build_dir/$stage.odb
                break
            }
        }
    }
    if {$design eq "" || ![file exists $design]} {
        fail "no $what ([join [lmap stage $stages {string cat $stage .odb}] {, }] in $::build_dir)"
    }
    if {[file extension $design] eq ".def"} {
        read_def $design
        source $::platform/setRC.tcl
    } else {
        read_design $design
    }
    return $design
}
