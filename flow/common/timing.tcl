# ---------------------------------------------------------------
# timing.tcl                   Views, constraints and parasitics
# ---------------------------------------------------------------

read_views

# The session holds every corner, so the constraints take the slow
# corner's derates. Warnings while they are read mean that a name
# matched nothing, which the checks after global placement count.
set ::rsmp_corner SS
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $sdc_log]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
