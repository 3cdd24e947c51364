# ABSTRACT WITH THE KIT TECHNOLOGY
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set master {}
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findMaster $::env(DESIGN)]] ne "NULL"} {
    set master $found
  }
}
if {$master eq {}} {
  error "no macro $::env(DESIGN) in $::env(LEF)"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "MACRO %s %s %.3f %.3f" [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort -unique $layers]"
}
