# Layout with flops moved between two scan chains

foreach name {UNBALANCE_DB UNBALANCE_DEF} {
  if {![info exists ::env($name)]} {
    puts "unbalance_chains: FAIL $name is not set"
    exit 2
  }
}
read_db $::env(UNBALANCE_DB)
set block [ord::get_db_block]

# Collect the chains that the stitch recorded
set members [dict create]
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain ne "NULL"} {
    dict lappend members [$chain getValue] [list [[odb::dbIntProperty_find $inst scan_index] getValue] $inst]
  }
}
foreach chain {9 8} {
  if {![dict exists $members $chain]} {
    puts "unbalance_chains: FAIL no chain $chain in $::env(UNBALANCE_DB)"
    exit 1
  }
  dict set members $chain [lmap entry [lsort -integer -index 0 [dict get $members $chain]] {lindex $entry 1}]
}

# Cut 100 flops out of chain 9 and close the gap
set moved 100
set from [dict get $members 9]
set first [lindex $from 1000]
set last [lindex $from [expr {1000 + $moved - 1}]]
set after [lindex $from [expr {1000 + $moved}]]
set gap_net [[$first findITerm SI] getNet]
set out_net [[$last findITerm QN] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $gap_net

# Splice them into chain 8 behind its first flop
set to [dict get $members 8]
set head [lindex $to 0]
set next [lindex $to 1]
[$first findITerm SI] disconnect
[$first findITerm SI] connect [[$head findITerm QN] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $out_net

write_def $::env(UNBALANCE_DEF)
puts "unbalance_chains: moved $moved flops from chain 9 to chain 8 in $::env(UNBALANCE_DEF)"
