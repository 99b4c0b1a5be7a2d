# ===========================================================================
# eco_apply.tcl : threshold swaps onto the routed database
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_pre_eco.odb 5_route.sdc

set block [ord::get_db_block]
set count 0
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while {[gets $swaps line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split [string trim $line] " "] name master_name
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 969 "eco_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
utl::info FLW 970 "eco_apply: $count cells swapped on the routed database"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
