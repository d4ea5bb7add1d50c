# The ECO stage's reading of the slew report must stop when it reads fewer
# pins than the timer counts over their limit. It reads the whole report
# first, and then the report without one of its pins.
source [file dirname [info script]]/../../flow/eco_corner.tcl

set pins [eco_slew_pins]
puts "slew report read whole: [dict size $pins] pins over"
if { [dict size $pins] < 2 } {
  puts "fewer than two pins over their slew limit on this database"
  exit 1
}

# the report without its first pin over the limit
# The stage reads the report from a string, so the cut report is taken from
# that string and written back to it.
rename report_check_types report_check_types_whole
proc report_check_types { args } {
  report_check_types_whole {*}$args
  set lines [split [sta::redirect_string_end] \n]
  sta::redirect_string_begin
  set first [lsearch -glob $lines "*(VIOLATED)*"]
  sta::report_line [join [lreplace $lines $first $first] \n]
}
if { ![catch { eco_slew_pins } message] } {
  puts "a report without one pin was read without an error"
  exit 1
}
if { ![string match "read [expr { [dict size $pins] - 1 }] of [dict size $pins] *" $message] } {
  puts "the cut report failed for another reason: $message"
  exit 1
}
puts "rejected as expected: $message"
puts "ECO slew reading rejected the cut report as expected"
