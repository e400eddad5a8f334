# extracted wires for timing

# Extraction reaches timing only through a SPEF read back for each loaded
# corner. Without it the repairs after routing fall back on placement estimates.
proc time_extracted {path} {
    global corners
    write_spef $path
    if {[llength $corners] > 1} {
        foreach lib_corner $corners {
            read_spef -corner [string tolower $lib_corner] $path
        }
    } else {
        read_spef $path
    }
}
