# ---------------------------------------------------------------
# damage.awk                   Early model with the late arrivals
# ---------------------------------------------------------------

# awk -f damage.awk LATE.lib EARLY.lib: the early model's clock-to-output
# tables are replaced by the late model's, as in a model that holds one
# value for both sides

/^ *timing\(\)/ {
    arc = 0
}

/timing_type : rising_edge;/ {
    arc = 1
}

arc && /cell_(rise|fall)\(/ {
    table = 1
}

table && /values\("/ {
    table = 0
    if (FNR == NR) {
        late[++count] = $0
    } else {
        $0 = late[++used]
    }
}

FNR != NR {
    print
}
