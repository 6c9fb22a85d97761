# THRESHOLD SWAPS ON THE ROUTED DATABASE
# The ECO lists its threshold swaps when it does not route again (see
# flow/eco.tcl). They are made here in a session that loads no constraints
# and starts no router, so every wire stays as routed.
# ECO_INPUT names the database that the ECO's pass read (see flow/eco.tcl).
set build_dir $::env(BUILD_DIR)
set input 5_route
if { [info exists ::env(ECO_INPUT)] } {
  set input $::env(ECO_INPUT)
}
set swap_list $build_dir/5_eco_swaps.txt
if { ![file exists $swap_list] } {
  if { ![file exists $build_dir/5_eco.odb] } {
    error "ECO swaps: neither $swap_list nor $build_dir/5_eco.odb was written"
  }
  puts "ECO swaps: the ECO wrote 5_eco.odb itself"
  exit
}
read_db $build_dir/$input.odb
set db [ord::get_db]
set block [ord::get_db_block]
set stream [open $swap_list]
set count 0
foreach line [split [read $stream] "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  # Each line is the database's instance name, which may hold escaped
  # brackets (g_entry\[126\]), then the master: the line is split at its
  # last space and not read as a Tcl list, which would drop the escapes.
  set gap [string last " " [string trim $line]]
  set name [string range [string trim $line] 0 [expr { $gap - 1 }]]
  set master_name [string range [string trim $line] [expr { $gap + 1 }] end]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    error "ECO swaps: cannot swap $name to $master_name"
  }
  set old [$inst getMaster]
  if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
    error "ECO swaps: $name would change its outline from [$old getName] to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $stream
write_db $build_dir/5_eco.odb
file copy -force $build_dir/$input.spef $build_dir/5_eco.spef
puts "ECO swaps: $count threshold swaps made on the routed database"
