# ---------------------------------------------------------------
# damage.awk                   Setup arcs 200 ps early, as another run
# ---------------------------------------------------------------

/timing_type : setup_rising;/ {
    shift = 2
}

shift > 0 && /values\("/ {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) - 200
    $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
    shift--
}

{
    print
}
