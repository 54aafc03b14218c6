# ---------------------------------------------------------------
# settings_final.tcl           Fill and GDS defaults for every level
# ---------------------------------------------------------------

# Fill: plain filler cells only, since decap cells placed after routing
# can break spacing to the wires. Each flavour's gaps take its own filler.
set fill_cells             {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                            FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Macros that ship no layout and stay empty in the GDS
set gds_allow_empty        {fake.*}
