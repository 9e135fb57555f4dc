set root_dir [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source $root_dir/flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_source
read_def $env(BAD_SOURCE_DEF)
set block [ord::get_db_block]

# the top sixth of the rows removed
set core [$block getCoreArea]
set limit [expr {[$core yMin] + 5 * [$core dy] / 6}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $limit} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "$removed rows removed"

write_def $env(BAD_DEF)
