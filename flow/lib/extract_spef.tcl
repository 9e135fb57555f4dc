source [file join [file dirname [file normalize [info script]]] .. setup.tcl]

set stage $env(EXTRACT_STAGE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

# cut resistances
set channel [open $cut_lef]
set layer ""
set cut 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "cut layer $layer of $cut_lef is not in $tech_lef"
    }
    $tech_layer setResistance $ohms
    puts "cut $layer $ohms ohm"
  }
}
close $channel

file mkdir $spef_dir
foreach corner $corners {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rcx_rules($corner)
  write_spef $spef_dir/${stage}_$corner.spef
}
