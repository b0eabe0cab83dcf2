# ============================================================================
# extract.tcl  Extraction of a routed database at every corner
# ============================================================================

# The platform's rules are nominal. Each corner's SPEF scales their
# capacitance by the spread of the kit's other rule sets, up at the slow
# corner and down at the fast one.
array set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

# Writes NAME_CORNER.spef for every corner into the build folder and reads
# those of the loaded corners
proc extract_corners {name} {
    global build_dir platform_dir corners capacitance_scale
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set nominal_spef $build_dir/${name}_nominal.spef
    write_spef $nominal_spef

    set handle [open $nominal_spef r]
    set spef [read $handle]
    close $handle
    file delete $nominal_spef
    if {[string first "*C_UNIT 1 PF" $spef] < 0} {
        error "extraction wrote no capacitance unit of 1 PF"
    }
    foreach corner [array names capacitance_scale] {
        set handle [open $build_dir/${name}_$corner.spef w]
        puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale($corner) PF"] $spef]
        close $handle
    }
    unset spef

    foreach corner $corners {
        read_spef -corner $corner $build_dir/${name}_$corner.spef
    }
}
