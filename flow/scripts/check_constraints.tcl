# Constraint check

# stop on any endpoint, port or clock pin that the constraints leave untimed
set checks {-unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops}
sta::with_output_to_variable report {
  check_setup {*}$checks
}
set gaps [lsearch -all -inline -regexp [split $report "\n"] {^Warning: There (is|are) }]
if {[llength $gaps]} {
  check_setup -verbose {*}$checks
  error "Constraints: [join $gaps { }]"
}
puts "Constraints: every endpoint is timed"
