# ==============================================================================
# open.tcl : corners, database and constraints for one stage
# ==============================================================================

proc open_stage {odb_file} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb_file
    read_sdc $::env(ACQ_SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {odb_file} {
    file mkdir [file dirname $odb_file]
    write_db $odb_file
    puts "stage database written: $odb_file"
}
