source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# constraints that match nothing, and endpoints left unconstrained
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
check_setup -verbose
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {\[WARNING STA-\d+\] .* not found} $line] || [regexp {^Warning: There (are|is) } $line]} {
    fail "[file tail $::env(CHECK_SDC)]: $line"
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    fail "macro $name is off the 0.005 um manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros instead of 8"
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply net $net is missing"
    continue
  }
  utl::teeStringBegin
  set code [catch {check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}]} message]
  set log [utl::teeStringEnd]
  if {$code || [regexp {(?i)unconnected|not connected} $log]} {
    fail "power grid of $net: [string trim $message] [lindex [split [string trim $log] \n] 0]"
  }
}

# legal placement once the cells are legalized
if {$legal} {
  if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
  }
}

if {[llength $failures]} {
  utl::error FLW 970 "[llength $failures] flow checks failed on $::env(CHECK_ODB)"
}
utl::info FLW 971 "flow checks passed on $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]"
