# Edit that reaches the base layers, which the stage must refuse
# It upsizes the first INVx1 and adds a buffer on its output.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [regexp {^INVx1_ASAP7_75t_} [[$inst getMaster] getName]] } {
    break
  }
}
set output [[$inst findITerm Y] getNet]
$inst swapMaster [find_master [string map { INVx1 INVx2 } [[$inst getMaster] getName]]]

set buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] eco_bad_buffer]
$buffer setLocation {*}[$inst getLocation]
$buffer setPlacementStatus PLACED
set buffered [eco_new_net eco_bad_buffered]
eco_connect $buffer A $output
eco_connect $buffer Y $buffered
