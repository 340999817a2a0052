# Hand-off view check

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set failures {}

# read the abstract on the kit's technology
puts "Reading $views/$design.lef"
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL views: $views/$design.lef has no macro $design"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set signal_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
  if {![llength [$term getMPins]]} {
    lappend failures "LEF pin [$term getName] has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins [$term getName]
  } else {
    dict set signal_pins [$term getName] [$term getIoType]
  }
}
puts [format "LEF: %s %.3f um by %.3f um, %d signal pins, supply pins %s" $design \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [dict size $signal_pins] [join $supply_pins {, }]]

# read both timing models, each as its own corner
define_corners ss ff
foreach corner {ss ff} {
  puts "Reading $views/${design}_$corner.lib"
  read_liberty -corner $corner $views/${design}_$corner.lib
}

# sort each model's arcs by the pin they end on
foreach corner {ss ff} {
  set cell [get_lib_cells ${design}_$corner/$design]
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    if {$from eq "NULL" || $to eq "NULL"} continue
    dict set arcs [get_full_name $to] [list [get_full_name $from] [$arc_set role]] 1
  }
  set counts {setup 0 hold 0 {Reg Clk to Q} 0}
  set missing {}
  dict for {pin direction} $signal_pins {
    if {[$cell find_liberty_port $pin] eq "NULL"} {
      lappend failures "$corner model has no port $pin"
      continue
    }
    set roles {}
    if {[dict exists $arcs $pin]} {
      set roles [lsort -unique [lmap key [dict keys [dict get $arcs $pin]] {lindex $key 1}]]
    }
    foreach role $roles {
      if {[dict exists $counts $role]} {
        dict incr counts $role
      }
    }
    if {$direction eq "OUTPUT" && "Reg Clk to Q" ni $roles} {
      lappend failures "$corner model has no clock-to-output arc at $pin"
    }
    if {![llength $roles]} {
      lappend missing $pin
    }
  }
  dict set arc_sets $corner [lsort [dict keys $arcs]]
  puts [format "%s model: %d ports with setup, %d with hold, %d with clock-to-output" $corner \
    [dict get $counts setup] [dict get $counts hold] [dict get $counts {Reg Clk to Q}]]
  puts "$corner model: no arcs at [expr {[llength $missing] ? [join $missing {, }] : {any pin}}]"
}
if {[dict get $arc_sets ss] ne [dict get $arc_sets ff]} {
  lappend failures "The two models end arcs on different pins"
}

# instantiate the block alone, with its ports brought straight out
file mkdir $views/check
set wrapper [open $views/check/${design}_wrapper.v w]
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
read_verilog $views/check/${design}_wrapper.v
link_design ${design}_wrapper

# Time a few ports through the model, each against a zero external delay. The clocks are
# propagated, so that the model's own tree delay counts as it would at the top.
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set inputs {w_tdata[0] clk a_tdata[0] clk r_tready clk apb_pwdata[0] pclk}
set outputs {r_tdata[0] clk w_tready clk apb_prdata[0] pclk}
dict for {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# report setup and hold at the inputs, and the clock-to-output range at the outputs
proc path_slack {args} {
  set path [find_timing_paths {*}$args]
  if {![llength $path]} {
    error "No path $args"
  }
  return [get_property $path slack]
}
puts [format "%-14s %-6s %8s %8s %16s" port corner setup hold clock-to-output]
foreach corner {ss ff} {
  dict for {port clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    set late [path_slack -corner $corner -path_delay max -from [get_ports $port]]
    set early [path_slack -corner $corner -path_delay min -from [get_ports $port]]
    puts [format "%-14s %-6s %8.1f %8.1f" $port $corner [expr {$period - $late}] [expr {-$early}]]
  }
  dict for {port clock} $outputs {
    set period [get_property [get_clocks $clock] period]
    set slowest [expr {$period - [path_slack -corner $corner -path_delay max -to [get_ports $port]]}]
    set fastest [path_slack -corner $corner -path_delay min -to [get_ports $port]]
    puts [format "%-14s %-6s %8s %8s %7.1f to %.1f" $port $corner {} {} $fastest $slowest]
    dict set clock_to_output $port $corner $slowest
  }
}

# The fast model must give the faster clock-to-output, or it was written with the slow corner loaded.
dict for {port corners} $clock_to_output {
  if {[dict get $corners ff] >= [dict get $corners ss]} {
    lappend failures "The ff model is not faster than the ss model at $port"
  }
}

if {[llength $failures]} {
  puts "FAIL views: [join $failures {; }]"
  exit 1
}
puts "PASS views"
