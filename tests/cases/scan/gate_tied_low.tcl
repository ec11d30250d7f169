# One clock gate with its test enable tied low instead of scan_en. Its
# registers then shift only while the functional enable happens to be on,
# which the flush must refuse.
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "tied low the test enable of [$gate getName]"
