# ---------------------------------------------------------------
# settings_place.tcl           Placement defaults for every level
# ---------------------------------------------------------------

# Global placement
set place_density        0.60
set place_pad_sites      1

# Repair
set setup_margin_ps      0
set repair_tns_percent   100

# Congestion estimate
set congestion_adjustment 0.5

# Reports
set path_report_count    10
