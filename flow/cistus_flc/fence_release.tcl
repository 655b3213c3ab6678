# Before detailed placement: the merge fence has done its work

# Global placement has put the queue and merge cells inside the fence, and
# legalization moves them only a few sites. check_placement stops on a
# region (a vector range error), at this stage and at sign-off, so the
# fence and its group are removed here and the cells stay where they are.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
