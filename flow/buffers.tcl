# Buffering can string single-load buffers along a side path, which later turns critical. Each named repair
# buffer that drives another one alone is taken out with it. Instances are looked up one by one by their exact
# names, because remove_buffers strips every buffer when a name matches nothing, and a pattern lookup reads the
# brackets of hierarchical names as wildcards.
proc remove_buffer_chains {candidates} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst $candidates {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      lappend chained [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set chained [lsort -unique $chained]
  if {![llength $chained]} {
    return 0
  }

  set found {}
  foreach name $chained {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
      utl::error FLW 951 "chained repair buffer $name not found"
    }
    lappend found $inst
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$found
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $chained]} {
    utl::error FLW 952 "removed $removed buffers instead of the [llength $chained] chained ones"
  }
  return $removed
}
