# a copy of the stitched slice with one macro pushed out of the core and one cell's ground pin cut
read_db $::env(DB_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setLocation -2000 0
$macro setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "GROUND"} {
      $term disconnect
      break
    }
  }
  break
}

write_db $::env(DB_OUT)
