# antenna diodes ahead of global routing
# Route-6 broke the antenna rules on 446 nets, nearly all at gate inputs more than 400 um
# from their driver (channel entry buffers fed from the middle of the die), where one long
# Metal3 or Metal4 run reaches the gate before any higher metal joins the driver. Repair
# after detailed routing inserted diodes that the legalizer could not place (DPL-0036),
# and repair after global routing did not end in 23 minutes (route-5). So each such sink
# gets an sg13g2_antennanp beside it before global routing, and the legalizer places it
# with the rest. The router joins a diode that lies beside its gate on the lowest layers.

# Manhattan distance in um from a net's driver to each of its sinks
proc antenna_sinks {net limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        set driver [list $x $y]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  lassign $driver dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok && (abs($x - $dx) + abs($y - $dy)) > $limit * $dbu} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc place_antenna_diodes {block limit} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 110 "sg13g2_antennanp not found"
  }
  set index 0
  foreach inst [$block getInsts] {
    if {[string match antenna_diode_* [$inst getName]]} {
      incr index
    }
  }
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    # one diode per sink: a sink that already has one beside it on this net is skipped
    set guarded {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend guarded [[$iterm getInst] getLocation]
      }
    }
    foreach sink [antenna_sinks $net $limit] {
      set inst [$sink getInst]
      lassign [$inst getLocation] x y
      set covered 0
      foreach location $guarded {
        lassign $location gx gy
        if {abs($gx - $x) + abs($gy - $y) < 20000} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      set diode [odb::dbInst_create $block $master antenna_diode_$index]
      incr index
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        $group addInst $diode
      }
      [$diode findITerm A] connect $net
      lappend guarded [list $x $y]
      incr added
    }
  }
  utl::info FLW 111 "$added antenna diodes placed beside sinks over $limit um from their driver"
  return $added
}
