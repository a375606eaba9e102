# Repair on extracted wires, with routing again after each round
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] -route_args $route_args

# Nets with faults in their wiring lose their wires and are routed again. A ring
# of wire through a cell's own pin is no open and stays.
proc wiring_faults {} {
  utl::teeStringBegin
  check_wiring -verbose
  set text [utl::teeStringEnd]
  set faults {}
  foreach {line kind name} [regexp -all -inline -line {^(\w+) (\S+) \w+ \(} $text] {
    dict lappend faults $kind $name
  }
  dict unset faults Loop
  return $faults
}

set faults [wiring_faults]
if {[dict size $faults] > 0} {
  puts "wiring faults: $faults; routed again"
  set block [ord::get_db_block]
  foreach name [lsort -unique [concat {*}[dict values $faults]]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
  set faults [wiring_faults]
}
if {[dict size $faults] > 0} {
  error "faults in the wiring: $faults"
}
