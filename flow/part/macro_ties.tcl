set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis ties the constant inputs of all macros to one cell, and repair
# would then give each pin a tie and buffer of its own, some 500 nets more
# into the pair channels, which cannot hold them. Each macro instead gets
# its own tie cell under its channel, whose one net runs along the pin edge,
# and repair leaves that net alone.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match TIE* [$master getName]]} {
        dict lappend groups [$master getName] $iterm
      }
    }
  }

  set box [$inst getBBox]
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set channel [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
  set y [expr {[$box yMin] - round(($macro_halo + 0.54) * $dbu)}]
  set index 0
  dict for {master_name pins} $groups {
    set master [[ord::get_db] findMaster $master_name]
    set name "[string map {\\ ""} [$inst getName]]_tie$index"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {round($channel + $side * (0.3 + $index * 0.4) * $dbu - ($side < 0) * [$master getWidth])}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
    puts "$name ties [llength $pins] pins of [$inst getName]"
    incr index
  }
}

# Tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
global_connect
