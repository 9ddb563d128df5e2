# runs in a session of its own, with no SDC loaded, because OpenSTA turns an
# exception whose pins are deleted into one that covers every path

read_db $::env(SWAP_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$scan_enable getNet]

# plain flops, without an asynchronous pin
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}

set swapped 0
foreach entry $flops {
  lassign $entry inst drive vt
  set name [$inst getName]
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  if {$placed} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
  }
  incr swapped
}

foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASR} [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

puts "scan_swap: $swapped flops now scan flops"
if {$swapped} {
  write_db $::env(SWAP_OUTPUT)
}
