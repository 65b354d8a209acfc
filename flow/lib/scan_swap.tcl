# Scan flop swap: every DFFHQNx1 becomes the SDFHx1 of its threshold flavor, with SE on scan_en.
# The two masters differ in pin count, so odb refuses swapMaster and we rebuild each instance
# under its own name. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavor] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops"
