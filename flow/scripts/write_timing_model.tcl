# Timing model of one corner

source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set model_corner $::env(CORNERS)
if {[llength $model_corner] != 1} {
  error "A timing model takes exactly one corner, not '$model_corner'"
}

# load the corner's libraries alone, then the final layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "Reading $::env(VIEWS_SOURCE)/6_final.odb"
read_db $::env(VIEWS_SOURCE)/6_final.odb
read_spef $views/$design.spef

# Read the constraints with the clock tree marked as built, so that the port budgets count from
# the mean arrival of the routed tree.
set ::clock_tree_built 1

# Leave scan_en free, as the layout flow does, so that the model also carries the scan ports.
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# The constraints set the output loads after the parasitics were read, and a load set later is
# timed wrongly until the parasitics are read again.
read_spef $views/$design.spef

# report the corner's slack as a reference for the model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A planted fault shows that the two stops below work (make model-shift-fails):
#   output  times the second pass with 20 fF more load on r_tvalid, as an arc left out on its path
#           would move its arrival, so the outputs' figures differ between the passes
#   table   renames the first port whose tables are to be shifted in the written model, as a model
#           whose port names differ from the design's would, so fewer tables are shifted than found
set fault [expr {[info exists ::env(MODEL_FAULT)] ? $::env(MODEL_FAULT) : ""}]
if {$fault ni {"" output table}} {
  error "Unknown planted fault '$fault'"
}
if {$fault ne ""} {
  puts "Planted fault: $fault"
}

# write the model
set model $::env(MODEL_LIB)
puts "Writing $model at the $model_corner corner"
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $design $model

# The model writer leaves out every arc from one output pin of a cell to another, such as the
# sum's arc from the carry output of FAx1, which flat timing counts. Each port is timed with those
# arcs and without them, and the model's tables at the port take the difference.
proc port_figures {} {
  set figures {}
  set clock_ports [concat {*}[lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        foreach {delay check} {max setup min hold} {
          set path [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
          if {[llength $path]} {
            dict set figures input $name [get_name $clock] $check $edge [get_property $path slack]
          }
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set path [find_timing_paths -${edge}_to $port -path_delay $delay]
        if {[llength $path]} {
          dict set figures output $name $delay $edge [get_property [lindex [get_property $path points] end] arrival]
        }
      }
    }
  }
  return $figures
}

# add a shift to every number of a table line
proc shift_numbers {line shift} {
  set text ""
  set at 0
  foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?} $line] {
    lassign $range first last
    append text [string range $line $at [expr {$first - 1}]]
    append text [format %.2f [expr {[string range $line $first $last] + $shift}]]
    set at [expr {$last + 1}]
  }
  append text [string range $line $at end]
}

# find the arcs between output pins of one cell
set output_arcs {}
set cell_types {}
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  if {[dict exists $cell_types $type]} continue
  dict set cell_types $type {}
  set cell_name [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach edge [get_timing_edges -from $pin] {
      set to [get_property $edge to_pin]
      if {[get_full_name [get_property $to instance]] eq $cell_name} {
        dict lappend cell_types $type [list [get_property $pin lib_pin_name] [get_property $to lib_pin_name]]
      }
    }
  }
}

# time every port with the arcs and without them
puts "Timing every port with and without the arcs between output pins"
set with_arcs [port_figures]
set disabled 0
dict for {type arcs} $cell_types {
  if {![llength $arcs]} continue
  set cells [get_cells -filter "ref_name == $type" *]
  foreach arc [lsort -unique $arcs] {
    lassign $arc from to
    puts "Leaving out $type $from to $to on [llength $cells] cells"
    set_disable_timing -from $from -to $to $cells
    incr disabled [llength $cells]
  }
}
if {$fault eq "output"} {
  set_load -pin_load 20 [get_ports r_tvalid]
  incr disabled
}
set without_arcs [expr {$disabled ? [port_figures] : $with_arcs}]

# differences in ps that the model must take: setup and hold at inputs, arrivals at outputs
set shifts {}
set shift_count 0
set output_misses {}
dict for {port clocks} [dict get $with_arcs input] {
  dict for {clock checks} $clocks {
    dict for {check edges} $checks {
      dict for {edge slack} $edges {
        set other [dict get $without_arcs input $port $clock $check $edge]
        set shift [expr {$other - $slack}]
        if {$shift > 0.005} {
          dict set shifts $port $clock ${check}_rising $edge $shift
          incr shift_count
          puts [format "Model %s %s %s to %s: %.2f ps more" $port $check $edge $clock $shift]
        }
      }
    }
  }
}
dict for {port delays} [dict get $with_arcs output] {
  dict for {delay edges} $delays {
    dict for {edge arrival} $edges {
      set other [dict get $without_arcs output $port $delay $edge]
      set miss [expr {$delay eq "max" ? $arrival - $other : $other - $arrival}]
      if {$miss > 0.005} {
        lappend output_misses [format "%s %s %s %.2f ps" $port $delay $edge $miss]
      }
    }
  }
}

# The output arcs have no early and late sides to shift apart, so a miss there stops the run.
if {[llength $output_misses]} {
  error "The model leaves out delay at outputs, which this step does not mend: [join $output_misses {, }]"
}

# shift the constraint tables of each port
set file [open $model]
set lines [split [read $file] \n]
close $file
if {$fault eq "table"} {
  if {![dict size $shifts]} {
    error "No table is to be shifted, so the planted fault has no port to rename"
  }
  set renamed [lindex [dict keys $shifts] 0]
  set at [lsearch -regexp $lines "^\\s*pin\\(\"[string map {[ \\[ ] \\]} $renamed]\"\\)"]
  if {$at < 0} {
    error "The model has no pin $renamed to rename for the planted fault"
  }
  lset lines $at [string map [list "\"$renamed\"" "\"${renamed}_renamed\""] [lindex $lines $at]]
}
set port ""
set related ""
set type ""
set table_shift ""
set shifted 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    set table_shift ""
    if {[dict exists $shifts $port $related $type $edge]} {
      set table_shift [dict get $shifts $port $related $type $edge]
      incr shifted
    }
  } elseif {[regexp {^\s*\}} $line]} {
    set table_shift ""
  } elseif {$table_shift ne "" && [regexp {^\s*(values\()?"} $line]} {
    set line [shift_numbers $line $table_shift]
  }
  lappend out $line
}
if {$shifted != $shift_count} {
  error "Shifted $shifted constraint tables of the model, not $shift_count"
}
set file [open $model.new w]
puts -nonewline $file [join $out \n]
close $file
file rename -force $model.new $model
puts "Shifted $shifted constraint tables of $model"
