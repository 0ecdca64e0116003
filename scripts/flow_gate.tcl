source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set placed $::env(RESULTS_DIR)/$::env(GATE_ODB)
read_db $placed
set block [ord::get_db_block]
set faults 0

# CONSTRAINTS
# The project's own SDC is read here, because the flow's copy drops whatever matched nothing.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set said [sta::redirect_string_end]
foreach line [split $said "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    puts "flow gate: constraint matches nothing: $line"
    incr faults
  }
}

# UNCONSTRAINED ENDPOINTS
# An input without a delay is judged by the endpoints it reaches, because an
# asynchronous reset has a maximum delay in its place.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set said [string trim [sta::redirect_string_end]]
if {$said ne ""} {
  puts "flow gate: timing setup is not clean:\n$said"
  incr faults
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "flow gate: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "flow gate: macro $name is turned ([$inst getOrient])"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "flow gate: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "flow gate: macro $name is off the manufacturing grid"
    incr faults
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      puts "flow gate: macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
      incr faults
    }
  }
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net of its own kind.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 10} {
        puts "flow gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "flow gate: $open_supplies supply pins are unconnected"
  incr faults
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    puts "flow gate: supply net [$net getName] has no grid"
    incr faults
  }
}

if {$faults} {
  puts "flow gate: FAIL, $faults faults in $placed"
  exit 1
}
puts "flow gate: PASS, [llength $macros] macros and [llength [$block getInsts]] instances in $placed"
