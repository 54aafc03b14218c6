# ---------------------------------------------------------------
# settings_synth.tcl           Synthesis defaults for every level
# ---------------------------------------------------------------

# Mapping
set synth_flop_flavour   L
set synth_abc_flavours   {L R SL}
set synth_abc_target_ps  943
set synth_abc_driver     BUFx2_ASAP7_75t_L
set synth_abc_load_ff    3.898

# Delay-oriented ABC script and no full-adder map, because the kit's adder
# cells and the default script give slow multi-operand adders
set synth_abc_script {strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c}

# Front end
set synth_slang_threads  4
set synth_keep_cells     {ICGx1_ASAP7_75t_L}
