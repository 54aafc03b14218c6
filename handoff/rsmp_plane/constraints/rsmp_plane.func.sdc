# ---------------------------------------------------------------
# rsmp_plane.func.sdc          Plane partition mode func
# ---------------------------------------------------------------

set sdc_mode func

# Mode func runs with scan_en low, as the interface specifies, so the
# scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rsmp_plane.sdc]
