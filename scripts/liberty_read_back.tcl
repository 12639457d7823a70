foreach library $::env(READ_BACK_LIBERTY) {
  read_liberty $library
}
foreach cell [get_lib_cells */$::env(READ_BACK_CELL)] {
  puts "LIBERTY [get_full_name $cell] [llength [get_lib_pins [get_full_name $cell]/*]] pins"
}
