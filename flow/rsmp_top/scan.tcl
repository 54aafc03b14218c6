# ---------------------------------------------------------------
# scan.tcl                     Top scan chains
# ---------------------------------------------------------------

# Chain: scan input port, scan output port, clock port. Chains 0 to 7
# are the partitions' own, wired straight through in the RTL; the top
# stitches its seven core chains and its one ring chain.
set scan_chains {
    {scan_in[8]  scan_out[8]  clk}
    {scan_in[9]  scan_out[9]  clk}
    {scan_in[10] scan_out[10] clk}
    {scan_in[11] scan_out[11] clk}
    {scan_in[12] scan_out[12] clk}
    {scan_in[13] scan_out[13] clk}
    {scan_in[14] scan_out[14] clk}
    {scan_in[15] scan_out[15] ring_clk}
}

# First stages of the reset synchronizers and of rsmp_sync, each of which
# travels on its chain with the second stage that it feeds
set scan_sync_first_stages {*first_stage*}
