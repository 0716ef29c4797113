# fails: 1_floorplan
# one standard cell in twenty is doubled at the floorplan, as if synthesis had grown by 5% after the outline was set
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [incr index] % 20} continue
  odb::dbInst_create $block $master grown_$index
}
