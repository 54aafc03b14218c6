# ---------------------------------------------------------------
# damage.awk                   Clock-to-output arcs 20 ps fast
# ---------------------------------------------------------------

/timing_type : rising_edge;/ {
    arc = 1
}

/^ *timing\(\)/ {
    arc = 0
}

arc && /cell_(rise|fall)\(/ {
    table = 1
}

table && /values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
    shifted = ""
    for (i = 1; i <= count; i++) {
        shifted = shifted (i > 1 ? "," : "") sprintf("%.5f", numbers[i] - 20)
    }
    $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
    table = 0
}

{
    print
}
