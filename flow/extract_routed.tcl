# Extraction of the routed database at the slow and fast corners, for the post-route repair

source flow/open.tcl
source flow/extract.tcl

# Each corner is extracted in the way sign-off extracts it (flow/extract.tcl), into the file names that
# eco/round.tcl reads.
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    extract_corner $corner $stage_dir/$name.spef
}
