# ==============================================================================
# open.tcl : corners, database and constraints for one stage
# ==============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

proc open_stage {odb_file} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb_file

    # A database with a built tree has its clocks propagated and its port
    # budgets taken from the mean register arrival, as at sign-off.
    if {[info exists ::env(CLOCK_PORT)] && [clock_tree_in_database $::env(CLOCK_PORT)]} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(ACQ_SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {odb_file} {
    file mkdir [file dirname $odb_file]
    write_db $odb_file
    puts "stage database written: $odb_file"
}
