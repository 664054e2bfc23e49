# ============================================================================
# common.tcl: views and settings loaded by every OpenROAD stage
# ============================================================================

set level      $::env(LEVEL)
set result_dir build/$level
set report_dir $result_dir/reports

source flow/config/platform.tcl
source flow/config/$level.tcl
set_thread_count $::env(THREADS)

proc read_physical_views {} {
    global tech_lef cell_lefs platform_dir macro_cells block_cells
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_cells {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach block $block_cells {
        read_lef build/$block/$block.lef
    }
}

# The kit's memories have a typical view only; it stands in at every corner.
proc read_timing_views {corner} {
    global nldm_dir macro_cells block_cells
    suppress_message STA 1212
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
    foreach macro $macro_cells {
        read_liberty $nldm_dir/$macro.lib
    }
    foreach block $block_cells {
        read_liberty build/$block/${block}_$corner.lib
    }
}

proc read_stage {odb} {
    global rc_script
    read_timing_views SS
    read_db $odb
    source $rc_script
}

# OpenSTA only warns about a name that matches nothing; here it stops the stage.
proc read_constraints {sdc_file} {
    tee -quiet -variable messages [list read_sdc $sdc_file]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
        puts $messages
        fail "$sdc_file: $warning"
    }
}

proc fail {message} {
    puts "Error: $message"
    exit 1
}
