# ---------------------------------------------------------------
# scan.tcl                     Plane scan chains
# ---------------------------------------------------------------

# Chain: scan input port, scan output port, clock port
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
}

# The partition holds no synchronizer
set scan_sync_first_stages {}
