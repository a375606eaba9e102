# Opens and dead ends by metal alone; rings of wire through a pin are no fault.
utl::teeStringBegin
check_wiring -verbose
set text [utl::teeStringEnd]
set faults [regexp -all -inline -line {^(?!Loop )\w+ \S+ \w+ \(.*$} $text]
if {[llength $faults] > 0} {
  error "[llength $faults] faults in the wiring: [lrange $faults 0 9]"
}
