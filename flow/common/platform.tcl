# ---------------------------------------------------------------
# platform.tcl                 ASAP7 kit views by corner and Vt
# ---------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Corners and flavours
set corners      {ss tt ff}
set corner_tag   [dict create ss SS tt TT ff FF]
set vt_flavours  {L R SL}

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef

proc cell_lefs {} {
    global lef_dir vt_flavours
    set lefs {}
    foreach vt $vt_flavours {
        lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $lefs
}

# Liberty of one corner, flavours in the order given (first one maps the flops)
proc cell_libs {corner {flavours {}}} {
    global lib_dir vt_flavours corner_tag
    if {$flavours eq {}} {
        set flavours $vt_flavours
    }
    set tag [dict get $corner_tag $corner]
    set libs {}
    foreach vt $flavours {
        set vt_name ${vt}VT
        lappend libs $lib_dir/asap7sc7p5t_AO_${vt_name}_${tag}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_OA_${vt_name}_${tag}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${tag}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
    }
    return $libs
}

proc seq_lib {corner vt} {
    global lib_dir corner_tag
    return $lib_dir/asap7sc7p5t_SEQ_${vt}VT_[dict get $corner_tag $corner]_nldm_220123.lib
}

# Macros ship a typical view only, which stands in at every corner
proc macro_lef {name} {
    global lef_dir
    return $lef_dir/$name.lef
}

proc macro_lib {name} {
    global lib_dir
    return $lib_dir/$name.lib
}

# Cells kept out of mapping and repair
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
}

set tie_lo_cell    TIELOx1_ASAP7_75t_L
set tie_hi_cell    TIEHIx1_ASAP7_75t_L
set tap_cell       TAPCELL_ASAP7_75t_L
set site_name      asap7sc7p5t
