# Flow-only margins of a level, on top of its sign-off constraints
foreach margin_file [lsort [glob -nocomplain flow/$level/margin*.sdc]] {
  read_sdc $margin_file
  puts "margin: $margin_file read"
}
