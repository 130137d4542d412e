# ============================================================================
# flow.tcl   Shared procedures of the block flows
# ============================================================================

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Standard-cell instances of the block, without taps, fill and macros
proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Their area in um2
proc cell_area {} {
  set area 0
  foreach inst [standard_cells] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / ($micron * $micron)}]
}

# The placement site of the platform
proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $::env(PLACE_SITE) not found"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal port names, grouped by the prefixes in the order given, then the
# rest. Within a group, buses keep their bit order.
proc ports_in_order {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [$bterm getName]
  }
  set names [lsort -dictionary $names]

  set ordered {}
  foreach prefix $prefixes {
    foreach name $names {
      if {[string match "${prefix}*" $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  foreach name $names {
    if {$name ni $ordered} {
      lappend ordered $name
    }
  }
  return $ordered
}
