# INPUTS
# LEVEL names the level. DATABASE defaults to its ECO's final database and
# BASE_DATABASE to the base's final database, which the ECO starts from.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "FAIL frozen_macros: $message"
  exit 1
}

set level [setting LEVEL ""]
if {$level ni {svr_bin_engine svr_transform svr_slice}} {
  give_up "LEVEL is '$level', not one of svr_bin_engine, svr_transform, svr_slice"
}
set results build/$level/results/asap7/$level
set base_file [setting BASE_DATABASE $results/base/6_final.odb]
set eco_file [setting DATABASE $results/eco/6_final.odb]

# MACRO PLACEMENTS
# Every instance of a block master (arrays, and partitions in the slice), as
# {master x y orientation} in um of its lower left corner.
proc placements {file level} {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    give_up "$file holds [$block getName], not $level"
  }
  set dbu [$block getDbUnitsPerMicron]
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![$inst isPlaced]} {
      give_up "$name is not placed in $file"
    }
    lassign [$inst getLocation] x y
    dict set found $name [list [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
  return $found
}

proc describe {placement} {
  lassign $placement master x y orientation
  return [format "%s at (%.3f, %.3f) %s" $master $x $y $orientation]
}

set base [placements $base_file $level]
set eco [placements $eco_file $level]

# The plan puts four arrays in each engine and five in the transform, and the
# slice holds the five partitions and no array of its own.
set expected_count [dict get {svr_bin_engine 4 svr_transform 5 svr_slice 5} $level]
if {[dict size $base] != $expected_count} {
  give_up "$base_file holds [dict size $base] macros ([lsort [dict keys $base]]), the plan has $expected_count"
}
if {$level eq "svr_slice"} {
  foreach partition {u_engine_0 u_engine_1 u_engine_2 u_engine_3 u_transform} {
    if {![dict exists $base $partition]} {
      give_up "$base_file has no partition instance $partition"
    }
  }
}

# COMPARISON
set moved 0
foreach name [lsort [dict keys $base]] {
  set before [dict get $base $name]
  if {![dict exists $eco $name]} {
    puts "FAIL frozen_macros $name: base [describe $before], missing from the ECO"
    incr moved
  } elseif {[dict get $eco $name] ne $before} {
    puts "FAIL frozen_macros $name: base [describe $before], ECO [describe [dict get $eco $name]]"
    incr moved
  } else {
    puts "$name: [describe $before] in both"
  }
}
foreach name [lsort [dict keys $eco]] {
  if {![dict exists $base $name]} {
    puts "FAIL frozen_macros $name: not in the base, ECO [describe [dict get $eco $name]]"
    incr moved
  }
}

if {$moved > 0} {
  puts "FAIL frozen_macros $level: $moved of [dict size $base] macros differ between $base_file and $eco_file"
  exit 1
}
puts "PASS frozen_macros $level: all [dict size $base] macros of $eco_file keep the base's location and orientation"
