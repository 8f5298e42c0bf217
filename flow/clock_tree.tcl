# Every clock sink is the same number of stages from its clock port: a root buffer at the port, a center buffer
# among the top drivers, as many levels of spine, hub, tap and region drivers as the sink count needs, branch
# buffers and leaves. A leaf is a clock gate, an inverter or a buffer with a few clock pins of one head around it,
# so gated and free registers of a place share the tree down to their branch buffer. The groups of each level are
# cut from the placed sinks by balanced bisection, so the script follows the floorplan and the placement; a group
# that a row of macros would split is cut at that row first, since the trunks' upright layer is blocked over the
# macros, and a driver whose loads lie across a row stands in a gap between the macro columns or beside them.
# flow/clock_tree_balance.tcl then weakens early drivers once the constraints are read.
set ::tree_block [ord::get_db_block]
set ::tree_dbu [$::tree_block getDbUnitsPerMicron]
set ::tree_instances {}
set ::tree_diodes 0

# cells and fanouts
# A clock gate has the output stage of sg13g2_buf_1, whose clock slew reaches 150 ps at the typical corner near
# 35 fF, so a gate leaf keeps six clock pins at most and a free leaf is the same buffer with as many.
set ::tree_top_cell sg13g2_buf_16
set ::tree_branch_cell sg13g2_buf_8
set ::tree_leaf_cell sg13g2_buf_1
set ::tree_inverter_cell sg13g2_inv_2
set ::tree_diode_cell sg13g2_antennanp
set ::tree_fanout 8
set ::tree_leaf_sinks 6
set ::tree_inverter_sinks 8

# Leaf delay follows load, so leaves are cut until their estimated load is at most 24 fF, which keeps most leaves
# within a factor of two of each other. A free leaf under 9 fF, mostly a lone register, is a delay cell with the
# output stage of sg13g2_buf_1, which brings it to the clock gates' delay.
set ::tree_light_leaf_cell sg13g2_dlygate4sd1_1
set ::tree_pin_load 3.0
set ::tree_wire_load 0.16
set ::tree_leaf_load 24.0
set ::tree_light_load 9.0

# A trunk net that spans more than this gets a diode beside each load, because a long Metal4 run to one small gate
# exceeds the antenna ratio. Diodes count against the fanout limit of eight, so such a net drives four cells.
set ::tree_diode_span 200.0

# A shorter net whose loads lie more than this apart upright, across the channel between two macro rows, runs one
# Metal4 trunk past the delay cells of light leaves, whose small gates then exceed the ratio (two branch nets of run
# release-4, mended in a second trunk pass). Each such delay cell gets a diode from the tree step, within the fanout
# limit.
set ::tree_light_reach 100.0

proc dbu {value} {
  return [expr {round($value * $::tree_dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::tree_dbu}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input_of {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match *lgcp* $master] ? "CLK" : "A"}]]
}

proc is_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# clock pins below a clock port, each with its head: a clock gate, an inverter, or none
proc clock_sinks {port} {
  set net [[$::tree_block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match *lgcp* $name] || [string match sg13g2_inv_* $name]} {
      foreach load [[[output_of $inst] getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_master [[$load getInst] getMaster]
        if {!([$load_master isBlock] || [$load_master isSequential]) || [string match *lgcp* [$load_master getName]]} {
          utl::error FLW 921 "[[$load getInst] getName] behind [$inst getName] is not a register"
        }
        lappend sinks [list $load {*}[iterm_center $load] [$inst getName]]
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend sinks [list $iterm {*}[iterm_center $iterm] ""]
    } else {
      utl::error FLW 922 "$port drives [$inst getName] ($name), which the clock tree does not expect"
    }
  }
  return $sinks
}

# Items are {payload x y}. They are cut across the longer side of their extent into as few groups of at most
# capacity as possible, with the group sizes as equal as the count allows.
proc along_longer_side {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
}

# The macros block Metal4, the trunks' upright layer, so a net can cross a row of macros only west or east of all
# macro columns or in a gap between two columns. The rows and columns come from the placed macros.
proc merged_intervals {intervals} {
  set merged {}
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc macro_floorplan {} {
  set rows {}
  set columns {}
  foreach inst [$::tree_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
      lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set ::tree_rows [merged_intervals $rows]
  set ::tree_columns [merged_intervals $columns]
  # places where a net crosses the rows: beside the outer columns and in the middle of each gap
  set ::tree_passages [list [expr {[lindex $::tree_columns 0 0] - 10.0}] [expr {[lindex $::tree_columns end 1] + 10.0}]]
  foreach left [lrange $::tree_columns 0 end-1] right [lrange $::tree_columns 1 end] {
    lappend ::tree_passages [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
  }
  utl::info FLW 927 "[llength $::tree_rows] macro rows and [llength $::tree_columns] macro columns; nets cross the rows\
    at x = [join [lmap x [lsort -real $::tree_passages] {format %.1f $x}] {, }] um"
}

proc column_of {x} {
  set index 0
  foreach column $::tree_columns {
    if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
      return $index
    }
    incr index
  }
  return -1
}

# middles of the macro rows that lie between items of one macro column, which a net joining them would go round
proc blocking_rows {items} {
  set blocking {}
  foreach row $::tree_rows {
    set middle [expr {([lindex $row 0] + [lindex $row 1]) / 2.0}]
    set sides {}
    foreach item $items {
      set column [column_of [lindex $item 1]]
      if {$column >= 0} {
        dict set sides $column [expr {[lindex $item 2] > $middle}] 1
      }
    }
    foreach column [dict keys $sides] {
      if {[dict size [dict get $sides $column]] == 2} {
        lappend blocking $middle
        break
      }
    }
  }
  return $blocking
}

# items cut at the blocking row that leaves the two sides nearest to equal
proc split_at_row {items rows} {
  set best {}
  foreach middle $rows {
    set low {}
    set high {}
    foreach item $items {
      if {[lindex $item 2] < $middle} {
        lappend low $item
      } else {
        lappend high $item
      }
    }
    set imbalance [expr {abs([llength $low] - [llength $high])}]
    if {![llength $best] || $imbalance < [lindex $best 0]} {
      set best [list $imbalance $low $high]
    }
  }
  return [lrange $best 1 2]
}

# Groups that a macro row would split are cut at that row first; the rest are cut across their longer side.
proc cut_in_two {items} {
  set rows [blocking_rows $items]
  if {[llength $rows]} {
    return [split_at_row $items $rows]
  }
  set sorted [along_longer_side $items]
  set cut [expr {[llength $items] / 2}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc bisect {items capacity} {
  set count [llength $items]
  set groups [expr {($count + $capacity - 1) / $capacity}]
  if {$groups <= 1} {
    return [list $items]
  }
  set rows [blocking_rows $items]
  if {[llength $rows]} {
    lassign [split_at_row $items $rows] low high
    return [concat [bisect $low $capacity] [bisect $high $capacity]]
  }
  set sorted [along_longer_side $items]
  set low_groups [expr {$groups / 2}]
  set cut [expr {int(round(double($count) * $low_groups / $groups))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $capacity] [bisect [lrange $sorted $cut end] $capacity]]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc place_at {inst x y} {
  set core [$::tree_block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([dbu $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([dbu $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create $::tree_block $name]
  $net setSigType CLOCK
  return $net
}

proc new_cell {name cell x y} {
  set inst [odb::dbInst_create $::tree_block [[ord::get_db] findMaster $cell] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 923 "could not create clock tree cell $name ($cell)"
  }
  place_at $inst $x $y
  lappend ::tree_instances $name
  return $inst
}

# a buffer whose output drives the given pins
proc drive {name cell x y iterms} {
  set inst [new_cell $name $cell $x $y]
  set output [new_net ${name}_net]
  [$inst findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

# A head's first leaf is the head itself, moved to its pins. Every other leaf is a copy with the same enable and
# test enable.
proc head_leaf {head number x y iterms} {
  set inst [$::tree_block findInst $head]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_inv_* $master]} {
    $inst swapMaster [[ord::get_db] findMaster $::tree_inverter_cell]
  }
  if {$number > 0} {
    set copy [new_cell ${head}_leaf$number [[$inst getMaster] getName] $x $y]
    set output [new_net ${head}_leaf${number}_net]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        [$copy findITerm $pin] connect $output
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ni {CLK A}} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    set inst $copy
  } else {
    place_at $inst $x $y
    set output [[output_of $inst] getNet]
  }
  [clock_input_of $inst] disconnect
  foreach iterm $iterms {
    if {[$iterm getNet] ne $output} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  return $inst
}

# Leaf delay follows its load, so a head's pins are cut in two until each group is within the leaf's load and pin
# count. The estimate takes the group's half perimeter as its wire.
proc leaf_load {group} {
  return [expr {$::tree_pin_load * [llength $group] + $::tree_wire_load * [span $group]}]
}

proc cut_leaves {items capacity} {
  if {[llength $items] <= 1 || ([llength $items] <= $capacity && [leaf_load $items] <= $::tree_leaf_load)} {
    return [list $items]
  }
  lassign [cut_in_two $items] low high
  return [concat [cut_leaves $low $capacity] [cut_leaves $high $capacity]]
}

# leaves of one clock: each head's pins cut into groups of a leaf's load
proc build_leaves {clock sinks} {
  set heads {}
  foreach sink $sinks {
    dict lappend heads [lindex $sink 3] $sink
  }
  set leaves {}
  set number 0
  dict for {head members} $heads {
    set size $::tree_leaf_sinks
    if {$head ne "" && [string match sg13g2_inv_* [[[$::tree_block findInst $head] getMaster] getName]]} {
      set size $::tree_inverter_sinks
    }
    set copy 0
    foreach group [cut_leaves $members $size] {
      lassign [centroid $group] x y
      set iterms [lmap sink $group {lindex $sink 0}]
      if {$head eq ""} {
        set cell [expr {[leaf_load $group] < $::tree_light_load ? $::tree_light_leaf_cell : $::tree_leaf_cell}]
        set inst [drive clock_leaf_${clock}_$number $cell $x $y $iterms]
        incr number
      } else {
        set inst [head_leaf $head $copy $x $y $iterms]
        incr copy
      }
      lappend leaves [list [clock_input_of $inst] $x $y]
    }
  }
  return $leaves
}

# A driver stands at the centroid of its loads unless a macro row lies between the centroid and a load or between two
# loads. It then stands where its net crosses the rows, at the passage that brings the farthest load nearest,
# halfway up the loads' extent.
proc driver_site {group} {
  set site [centroid $group]
  if {![llength [blocking_rows [concat $group [list [list site {*}$site]]]]]} {
    return $site
  }
  set ys [lmap item $group {lindex $item 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set best {}
  foreach x $::tree_passages {
    set farthest [tcl::mathfunc::max {*}[lmap item $group {expr {abs([lindex $item 1] - $x)}}]]
    if {![llength $best] || $farthest < [lindex $best 0]} {
      set best [list $farthest $x]
    }
  }
  return [list [lindex $best 1] $y]
}

# one level of buffers above the given input pins
proc build_level {clock level cell items} {
  set groups {}
  foreach group [bisect $items $::tree_fanout] {
    if {[span $group] > $::tree_diode_span} {
      lappend groups {*}[bisect $group [expr {$::tree_fanout / 2}]]
    } elseif {[llength $group] + [llength [light_loads $group]] > $::tree_fanout} {
      lappend groups {*}[bisect $group [expr {$::tree_fanout / 2}]]
    } else {
      lappend groups $group
    }
  }
  set drivers {}
  set number 0
  foreach group $groups {
    lassign [driver_site $group] x y
    set inst [drive clock_${level}_${clock}_$number $cell $x $y [lmap item $group {lindex $item 0}]]
    set net [[output_of $inst] getNet]
    foreach iterm [light_loads $group] {
      diode_beside $iterm $net
    }
    lappend drivers [list [$inst findITerm A] $x $y]
    incr number
  }
  return $drivers
}

# delay-cell leaves of a net that crosses a channel upright
proc light_loads {group} {
  set ys [lmap item $group {lindex $item 2}]
  if {[span $group] > $::tree_diode_span || \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $::tree_light_reach} {
    return {}
  }
  set loads {}
  foreach item $group {
    set iterm [lindex $item 0]
    if {[[[$iterm getInst] getMaster] getName] eq $::tree_light_leaf_cell} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc diode_beside {iterm net} {
  lassign [iterm_center $iterm] x y
  set diode [new_cell [[$iterm getInst] getName]_diode $::tree_diode_cell [expr {$x + 2.0}] $y]
  [$diode findITerm A] connect $net
  incr ::tree_diodes
}

# a diode beside each load of a long trunk net
proc protect_trunk {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [microns [$box xMin]]
    lappend ys [microns [$box yMin]]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $::tree_diode_span} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::tree_diode_cell} {
      diode_beside $iterm $net
    }
  }
}

# whole tree of one clock port
proc build_tree {clock} {
  set port [$::tree_block findBTerm $clock]
  set net [$port getNet]
  $net setSigType CLOCK
  set items [build_leaves $clock [clock_sinks $clock]]
  set counts [list leaves [llength $items]]
  foreach level {branch region tap hub spine} {
    if {[llength $items] <= $::tree_fanout / 2 && $level ne "branch"} {
      break
    }
    set cell [expr {$level eq "branch" ? $::tree_branch_cell : $::tree_top_cell}]
    set items [build_level $clock $level $cell $items]
    lappend counts $level [llength $items]
  }
  if {[llength $items] > $::tree_fanout / 2} {
    utl::error FLW 924 "$clock needs more than [llength $counts] levels above its leaves"
  }

  # The port lies on the block's edge. A root buffer there drives one center buffer among the top drivers, so that
  # the top drivers are about equally far from the clock's source, whichever side of the block they serve.
  lassign [driver_site $items] x y
  set center [drive clock_center_$clock $::tree_top_cell $x $y [lmap item $items {lindex $item 0}]]
  set box [$port getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root [drive clock_root_$clock $::tree_top_cell $x $y [list [$center findITerm A]]]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  [$root findITerm A] connect $net

  # diodes on the trunk nets, which drive buffers, gates and inverters only
  set trunks {}
  foreach level {root center spine hub tap region branch} {
    foreach inst [$::tree_block getInsts] {
      if {[string match clock_${level}_${clock}* [$inst getName]]} {
        lappend trunks [[output_of $inst] getNet]
      }
    }
  }
  foreach trunk $trunks {
    protect_trunk $trunk
  }
  utl::info FLW 925 "$clock tree: [join [lmap {level count} $counts {string cat "$count $level"}] {, }], one center, one root"
}

macro_floorplan
build_tree clk_core
build_tree reg_clk
utl::info FLW 926 "[llength $::tree_instances] clock tree cells placed, $::tree_diodes of them trunk diodes"
