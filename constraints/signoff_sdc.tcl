# ---------------------------------------------------------------
# signoff_sdc.tcl              Port budgets against the mean arrival
# ---------------------------------------------------------------

# Sources the sign-off command's own SDC helper (at_mean_arrival), which
# stands beside its bin folder. The command is found on the PATH, through
# its links, so that no install folder is written here.
proc rsmp_signoff_helper {} {
    foreach dir [split $::env(PATH) :] {
        set path [file join $dir signoff]
        if {![file exists $path]} {
            continue
        }
        while {[file type $path] eq "link"} {
            set path [file join [file dirname $path] [file readlink $path]]
        }
        set helper [file join [file dirname [file dirname $path]] sdc.tcl]
        if {![file exists $helper]} {
            error "signoff found at $path, but no sdc.tcl beside its bin folder"
        }
        return $helper
    }
    error "the signoff command is not on the PATH"
}
source [rsmp_signoff_helper]
