# Every flip-flop becomes sg13g2_sdfrbp_1 with its scan enable on scan_en. This runs before the power grid because
# OpenROAD's own scan_replace crashes on this kit once the grid exists. Until the chains are stitched after global
# placement, each scan input takes the register's own output, which keeps it timed and pulls on nothing.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]

set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $enable_net
  set q [$scan_flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}__q"]
  }
  [$scan_flop findITerm SCD] connect [$q getNet]
  odb::dbInst_destroy $flop
  $scan_flop rename $name
}

utl::info FLW 920 "replaced [llength $flops] flip-flops with sg13g2_sdfrbp_1"
