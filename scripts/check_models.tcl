# Timing models against flat timing

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)
set figures_file $::env(CHECK_FIGURES)
set model $::env(CHECK_MODEL)
set model_sdc $::env(MODEL_SDC)

# A model may promise at most 5 ps more than flat timing, which stays inside the 8 ps hold uncertainty
# that the top level carries as well. It may be pessimistic by up to 2% of the core period. The
# router, whose timer writes the models, speeds up a gate whose inputs are tied to one net and switch
# together. OpenSTA does not, so the models come out up to about 16 ps pessimistic at APB inputs.
set optimistic_bound 5.0
set pessimistic_bound 18.0

proc fail {message} {
  puts "FAIL models $::corner: $message"
  exit 1
}

# sampled ports: a few bits of each bus and every control signal
set inputs {
  w_tdata[0] w_tdata[1] w_tdata[127] w_tdata[128] w_tdata[255] w_tvalid w_tlast
  a_tdata[0] a_tdata[31] a_tdata[63] a_tvalid a_tlast r_tready
  apb_psel apb_penable apb_pwrite apb_paddr[2] apb_paddr[11] apb_pwdata[0] apb_pwdata[31]
}
set outputs {
  r_tdata[0] r_tdata[31] r_tdata[63] r_tvalid r_tlast w_tready a_tready
  apb_prdata[0] apb_prdata[31] apb_pready apb_pslverr
}

# check the inputs of this step
set needed [list $model_sdc $::env(TECH_LEF)]
if {$step eq "flat"} {
  lappend needed $views/$design.v $views/$design.spef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
} elseif {$step eq "model"} {
  lappend needed $views/$design.v $views/$design.lef $model $figures_file
} else {
  fail "unknown step '$step'"
}
set library_corner [dict get {ss SLOW ff FAST} $corner]
set libraries $::env(${library_corner}_LIB_FILES)
foreach file [concat $needed $libraries] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# worst path figures of a port, in ps
proc path_figures {port direction} {
  set figures {}
  foreach {kind delay} {late max early min} {
    if {$direction eq "input"} {
      set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
    } else {
      set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
    }
    if {![llength $path]} {
      fail "no $delay path at $port"
    }
    set points [get_property $path points]
    if {$direction eq "input"} {
      dict set figures ${kind}_slack [get_property $path slack]
      dict set figures ${kind}_input [get_property [lindex $points 0] arrival]
    } else {
      dict set figures ${kind}_output [get_property [lindex $points end] arrival]
    }
  }
  dict for {name value} $figures {
    if {![string is double -strict $value]} {
      fail "figure $name at $port is '$value'"
    }
  }
  return $figures
}

# read the corner's libraries
read_lef $::env(TECH_LEF)
foreach library $libraries {
  read_liberty $library
}

# Time the flat netlist with the constraints that the model was written from, and keep each sampled
# port's figures together with the arrival that its budget gave it.
if {$step eq "flat"} {
  puts "Reading the flat netlist and parasitics of $design at $corner"
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef

  # constrain as the model was written: routed tree, scan_en free, loads read with the parasitics
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  read_spef $views/$design.spef

  puts "Timing [llength $inputs] inputs and [llength $outputs] outputs flat"
  set figures {}
  foreach port $inputs {
    dict set figures $port [path_figures $port input]
  }
  foreach port $outputs {
    dict set figures $port [path_figures $port output]
  }
  set file [open $figures_file.new w]
  puts $file $figures
  close $file
  file rename -force $figures_file.new $figures_file
  puts "Wrote $figures_file"
  exit 0
}

# read the flat figures
set file [open $figures_file]
set flat [read $file]
close $file
foreach port $inputs {
  foreach name {late_slack late_input early_slack early_input} {
    if {![dict exists $flat $port $name]} {
      fail "$figures_file has no $name at $port"
    }
  }
}
foreach port $outputs {
  foreach name {late_output early_output} {
    if {![dict exists $flat $port $name]} {
      fail "$figures_file has no $name at $port"
    }
  }
}

# instantiate the model alone, with its ports brought straight out
puts "Reading $model"
read_lef $views/$design.lef
read_liberty $model
set work [file dirname $figures_file]
set wrapper [open $work/${design}_wrapper.v w]
set netlist [open $views/$design.v]
set ports {}
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {[regexp {^\s*endmodule} $line]} {
    break
  }
}
close $netlist
puts $wrapper "module ${design}_wrapper ([join $ports {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $design u_$design ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/${design}_wrapper.v
link_design ${design}_wrapper
if {![llength [get_lib_cells -quiet */$design]] || [get_property [get_cells u_$design] is_hierarchical]} {
  fail "u_$design is not bound to the model"
}

# Apply the same constraints at the model's pins. The budgets of the flat netlist count from a
# register clock pin inside the block, so each sampled input takes the flat arrival instead.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
foreach port $inputs {
  set path [find_timing_paths -from [get_ports $port]]
  if {![llength $path]} {
    fail "the model has no path from $port"
  }
  set clock [get_name [get_property $path startpoint_clock]]
  set_input_delay -clock $clock -max [dict get $flat $port late_input] [get_ports $port]
  set_input_delay -clock $clock -min [dict get $flat $port early_input] [get_ports $port]
}

# compare port by port
puts "Timing the same ports through the model"
puts [format "%-16s %-22s %9s %9s %11s" port figure flat model difference]

# A positive difference is optimistic for slacks and early arrivals, and pessimistic for late ones.
set kinds {late_slack {setup 1} early_slack {hold 1} late_output {{late clock-to-output} -1}
  early_output {{early clock-to-output} 1}}
set largest {}
set failures {}
foreach port [concat $inputs $outputs] {
  set direction [expr {$port in $inputs ? "input" : "output"}]
  set figures [path_figures $port $direction]
  foreach name {late_input early_input} {
    if {[dict exists $figures $name] && abs([dict get $figures $name] - [dict get $flat $port $name]) > 0.01} {
      fail "the input delay at $port did not take"
    }
  }
  dict for {name found} $kinds {
    if {![dict exists $figures $name]} continue
    lassign $found kind sign
    set flat_value [dict get $flat $port $name]
    set model_value [dict get $figures $name]
    set difference [expr {$model_value - $flat_value}]
    puts [format "%-16s %-22s %9.1f %9.1f %11.1f" $port $kind $flat_value $model_value $difference]
    set optimism [expr {$sign * $difference}]
    foreach side {optimistic pessimistic} amount [list $optimism [expr {-$optimism}]] {
      if {![dict exists $largest $kind $side] || $amount > [lindex [dict get $largest $kind $side] 0]} {
        dict set largest $kind $side [list $amount $port]
      }
    }
    if {$optimism > $optimistic_bound} {
      lappend failures [format "%s at %s is %.1f ps optimistic" $kind $port $optimism]
    } elseif {-$optimism > $pessimistic_bound} {
      lappend failures [format "%s at %s is %.1f ps pessimistic" $kind $port [expr {-$optimism}]]
    }
  }
}

# largest difference of each kind and side
dict for {kind sides} $largest {
  set text {}
  dict for {side found} $sides {
    lassign $found amount port
    lappend text [expr {$amount >= 0.05 ? [format "%.1f ps %s at %s" $amount $side $port] : "never $side"}]
  }
  puts "$corner $kind: [join $text {, }]"
}
if {[llength $failures]} {
  fail "[join $failures {; }], over the bound of $optimistic_bound ps optimistic or $pessimistic_bound ps pessimistic"
}
puts "PASS models $corner: within $optimistic_bound ps optimistic and $pessimistic_bound ps pessimistic"
