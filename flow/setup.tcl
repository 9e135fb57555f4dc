set design dedx_trigger

# paths
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
proc flow_path {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return $default
}
set build_dir [flow_path FLOW_BUILD $root_dir/build/flow]
set report_dir $build_dir/reports
set view_dir $build_dir/views
set netlist [flow_path FLOW_NETLIST $root_dir/build/synth/$design.v]
set sdc_dir [flow_path FLOW_SDC_DIR $root_dir/constraints]
set modes {func shift capture}

# layout variant: main, or compact for the square slot of the inner chambers' chip
set layout_variant main
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""} {
  set layout_variant $::env(LAYOUT_VARIANT)
}
if {$layout_variant ni {main compact}} {
  error "unknown layout variant $layout_variant"
}
set main_mode func

# kit
set pdk_dir $::env(PDK_ROOT)/sky130A
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $pdk_dir/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# macro views
# The shipped SRAM LEF has no antenna gate area, and its Liberty puts a 0.04 ns
# slew limit on the address and mask pins that no cell can meet. The flow reads
# run-time copies with ANTENNAGATEAREA on every input and without that limit.
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
set sram_dir $pdk_dir/libs.ref/sky130_sram_macros
set sram_lef_source $sram_dir/lef/$sram_cell.lef
set sram_lib_source $sram_dir/lib/${sram_cell}_TT_1p8V_25C.lib
set sram_antenna_gate_area 0.06
set sram_lef $view_dir/$sram_cell.lef

# corners
# The SRAM has a typical view only. Each corner reads a copy of it under a
# library name of its own, since the timer objects to a name read twice.
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set setup_corner ss_100C_1v60
set hold_corners {ss_100C_1v60 ff_n40C_1v95}
set power_corner tt_025C_1v80
foreach corner $corners {
  set sram_lib($corner) $view_dir/${sram_cell}_$corner.lib
  set corner_libs($corner) [list $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $sram_lib($corner)]
}

# extraction
# Routed stages are timed as sign-off times them: max RC rules at ss, min at
# ff, nominal at tt, and the cut resistances of the kit's nominal technology
# LEF, which the platform's LEF leaves out.
set rcx_dir $pdk_dir/libs.tech/openlane
set rcx_rules(ss_100C_1v60) $rcx_dir/rules.openrcx.sky130A.max.calibre
set rcx_rules(ff_n40C_1v95) $rcx_dir/rules.openrcx.sky130A.min.calibre
set rcx_rules(tt_025C_1v80) $rcx_dir/rules.openrcx.sky130A.nom.calibre
set cut_lef $pdk_dir/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set spef_dir $build_dir/spef

# supplies
set power_net VPWR
set ground_net VGND
