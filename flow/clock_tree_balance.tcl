# Balance of the designed clock tree (flow/clock_tree.tcl), after it is placed and the constraints are read with
# propagated clocks. Every sink has the same number of stages, but a driver near the clock's source or with few
# loads is early. Going down the levels, a driver whose whole subtree is early by more than the step is given the
# next weaker cell of its ladder, as long as its subtree stays no later than the clock's latest leaf and its output
# slew within the tree's slowest before the balance; a cell that fails either goes back. Only cells that already
# exist change, so the tree keeps its stages, and a weaker cell fits in the place of the stronger.
# Arrivals are the placement estimate, with clock nets as Metal4 (set in flow/clock_step.tcl), at the slow corner.
# Sourced in the tree step's session after flow/clock_tree.tcl, whose procedures it uses.
set ::balance_step 0.03
set ::balance_rounds 4
set ::balance_ladders {
  sg13g2_buf_16 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_4
  sg13g2_buf_4 sg13g2_buf_2
  sg13g2_buf_2 sg13g2_buf_1
  sg13g2_buf_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
}
# the weakest cell that each level may take
set ::balance_floor {
  spine sg13g2_buf_4 hub sg13g2_buf_4 tap sg13g2_buf_4 region sg13g2_buf_4 branch sg13g2_buf_2 leaf sg13g2_dlygate4sd2_1
}

# tree cells below a driver: every load of its output net but diodes
proc balance_children {inst} {
  set children {}
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match *antenna* [[$load getMaster] getName]]} {
      lappend children $load
    }
  }
  return $children
}

# latest arrival at the output of any leaf below the driver into the array latest, and the tree cells of each level
# into the array members. A leaf's arrival is that of the output edge that the clock's rising edge causes: the
# earlier of rise and fall, since the other comes from the falling edge half a period later.
proc balance_latest {inst level} {
  upvar 1 latest latest members members
  if {$level eq "leaf"} {
    set pin [get_pins [$inst getName]/[[[output_of $inst] getMTerm] getName]]
    set arrival [tcl::mathfunc::min [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    set latest([$inst getName]) $arrival
    lappend members($level) $inst
    return $arrival
  }
  set below [dict get {center spine spine hub hub tap tap region region branch branch leaf} $level]
  set arrival 0.0
  foreach child [balance_children $inst] {
    set child_level $below
    # a clock tree with fewer levels skips straight to the next that exists
    while {$child_level ne "leaf" && ![string match clock_${child_level}_* [$child getName]]} {
      set child_level [dict get {spine hub hub tap tap region region branch branch leaf} $child_level]
    }
    set arrival [expr {max($arrival, [balance_latest $child $child_level])}]
  }
  set latest([$inst getName]) $arrival
  lappend members($level) $inst
  return $arrival
}

proc balance_slew {inst} {
  set pin [get_pins [$inst getName]/[[[output_of $inst] getMTerm] getName]]
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

proc balance_weaker {inst level} {
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $::balance_floor $level] || ![dict exists $::balance_ladders $master]} {
    return ""
  }
  return [dict get $::balance_ladders $master]
}

# all levels of one clock's tree, from its center buffer
proc balance_tree {clock} {
  set block [ord::get_db_block]
  set center [$block findInst clock_center_$clock]
  if {$center eq "NULL"} {
    utl::error FLW 928 "no center buffer clock_center_$clock to balance"
  }
  set changed 0
  foreach level {spine hub tap region branch leaf} {
    for {set round 0} {$round < $::balance_rounds} {incr round} {
      estimate_parasitics -placement
      array unset latest
      array unset members
      set target [balance_latest $center center]
      if {![info exists members($level)]} {
        break
      }
      if {![info exists ::balance_slew_limit($clock)]} {
        set ::balance_slew_limit($clock) 0.0
        foreach kind [array names members] {
          foreach inst $members($kind) {
            set ::balance_slew_limit($clock) [expr {max($::balance_slew_limit($clock), [balance_slew $inst])}]
          }
        }
      }
      set tried {}
      foreach inst $members($level) {
        set name [$inst getName]
        if {$target - $latest($name) < $::balance_step || [dict exists $::balance_failed $name]} {
          continue
        }
        set weaker [balance_weaker $inst $level]
        if {$weaker eq "" || [string match *lgcp* [[$inst getMaster] getName]] ||
            [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
          continue
        }
        lappend tried $inst [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $weaker]
      }
      if {![llength $tried]} {
        break
      }
      estimate_parasitics -placement
      array unset latest
      array unset members
      balance_latest $center center
      set kept 0
      foreach {inst master} $tried {
        set name [$inst getName]
        if {$latest($name) > $target || [balance_slew $inst] > $::balance_slew_limit($clock)} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          dict set ::balance_failed $name 1
        } else {
          incr kept
        }
      }
      incr changed $kept
      utl::info FLW 929 [format "%s %s round %d: latest leaf %.3f ns, %d of %d early drivers weakened" $clock \
        $level [expr {$round + 1}] $target $kept [expr {[llength $tried] / 2}]]
    }
  }
  estimate_parasitics -placement
  array unset latest
  array unset members
  set target [balance_latest $center center]
  set earliest [tcl::mathfunc::min {*}[lmap inst $members(leaf) {set latest([$inst getName])}]]
  utl::info FLW 933 [format "%s tree balanced: %d cells weakened, leaf outputs from %.3f to %.3f ns" $clock $changed \
    $earliest $target]
}

set ::balance_failed {}
foreach clock {clk_core reg_clk} {
  balance_tree $clock
}
