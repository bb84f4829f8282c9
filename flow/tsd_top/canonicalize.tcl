# The partitions enter as black boxes. Their instances must carry no
# parameter, because the netlist readers of the later stages take none.
set cells [tee -q -s result.string dump t:tsd_group]
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:tsd_group
}
