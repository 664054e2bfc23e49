# ============================================================================
# platform.tcl: ASAP7 kit files, corners and cell lists
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir     $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Threshold flavours and corners
# ----------------------------------------------------------------------------

# The first flavour gives the flip-flops, clock buffers, ties and taps.
set vt_flavours      {L R SL}
set slvt_share_limit 0.28

proc liberty_files {corner} {
    global nldm_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        lappend files \
            $nldm_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $nldm_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $nldm_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $nldm_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            $nldm_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

set flop_liberty $nldm_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the x1p/xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DHL* DLL*}

set flop_cell         DFFHQNx1_ASAP7_75t_L
set scan_flop_cell    SDFHx1_ASAP7_75t_L
set lockup_latch_cell DLLx1_ASAP7_75t_L
set tie_high          {TIEHIx1_ASAP7_75t_L H}
set tie_low           {TIELOx1_ASAP7_75t_L L}
set tap_cell          TAPCELL_ASAP7_75t_L
set site_name         asap7sc7p5t

# Plain fillers only, in every flavour, because a gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# routed M1 and M2.
set fill_cells {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set rc_script    $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/rcx_patterns.rules
set cell_derate  0.05
set macro_derate 0.10

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------

set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# The kit's memories are abstracts with no layout.
set gds_allow_empty {fake.*}
