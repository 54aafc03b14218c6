# ---------------------------------------------------------------
# rsmp_plane.shift.sdc         Plane partition mode shift, 100 MHz
# ---------------------------------------------------------------

set sdc_mode shift

# Mode shift holds scan_en high: every flop takes its chain input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rsmp_plane.sdc]
