# Run as: openroad -exit -no_init -threads 1 scripts/antenna_nets.tcl
# with ANTENNA_LEVEL, ANTENNA_TABLE (from antenna_report.py), ANTENNA_ODB and, at the top, ANTENNA_PARTITION_ODB.
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set partition_block ""
if {[info exists ::env(ANTENNA_PARTITION_ODB)] && $::env(ANTENNA_PARTITION_ODB) ne ""} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(ANTENNA_PARTITION_ODB)
  set partition_block [[$partition_db getChip] getBlock]
}

# Input pins of the cell under a point, as {instance/pin net block}. A point inside a partition is followed into
# the partition's database, and a partition net that leaves by a port is named by the top net on that port.
proc sinks_at {block x y} {
  global partition_block
  set micron [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set px [expr {round($x * $micron)}]
    set py [expr {round($y * $micron)}]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    set master [$inst getMaster]
    if {![$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName] $block]
        }
      }
    } elseif {$partition_block ne "" && [$master getName] eq [$partition_block getName] && [$inst getOrient] eq "R0"} {
      lassign [$inst getOrigin] x0 y0
      foreach sink [sinks_at $partition_block [expr {$x - double($x0) / $micron}] [expr {$y - double($y0) / $micron}]] {
        lassign $sink pin net_name
        set entry [list "[$inst getName]/$pin" "[$inst getName]/$net_name" $partition_block]
        foreach bterm [[$partition_block findNet $net_name] getBTerms] {
          set outer [$inst findITerm [$bterm getName]]
          if {$outer ne "NULL" && [$outer getNet] ne "NULL"} {
            set entry [list "[$inst getName]/$pin" [[$outer getNet] getName] $block]
          }
        }
        lappend found $entry
      }
    }
  }
  return $found
}

# Driver of a net, as instance/pin or port
proc driver_of {block net_name} {
  set net [$block findNet [lindex [split $net_name /] end]]
  if {$net eq "NULL"} {
    return "?"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return "none"
}

# NETS
set channel [open $::env(ANTENNA_TABLE)]
set nets [dict create]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    dict set nets [lindex $line 1] [lrange $line 2 end]
  } elseif {[lindex $line 0] eq "gate"} {
    dict lappend gates [lindex $line 1] [lrange $line 2 end]
  }
}
close $channel

foreach index [dict keys $nets] {
  lassign [dict get $nets $index] verdict cell ratio layer
  if {$cell eq [$block getName]} {
    set search $block
  } elseif {$partition_block ne "" && $cell eq [$partition_block getName]} {
    set search $partition_block
  } else {
    puts "antenna $::env(ANTENNA_LEVEL) net $index: inside cell $cell, $verdict at ratio $ratio from $layer"
    continue
  }

  # The net is the one input net that every gate's cell shares.
  set candidates ""
  set sinks {}
  foreach gate [dict get $gates $index] {
    lassign $gate x0 y0 x1 y1
    set here [sinks_at $search [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set names [lsort -unique [lmap sink $here {lindex $sink 1}]]
    if {$candidates eq ""} {
      set candidates $names
    } else {
      set candidates [lmap name $candidates {expr {$name in $names ? $name : [continue]}}]
    }
    lappend sinks {*}$here
  }
  set where [expr {$search eq $block ? "" : " (in $cell)"}]
  if {[llength $candidates] != 1} {
    puts "antenna $::env(ANTENNA_LEVEL) net $index$where: one of [join $candidates {, }], $verdict at ratio $ratio from $layer"
    continue
  }
  set net [lindex $candidates 0]
  set pins {}
  set owner $search
  foreach sink $sinks {
    if {[lindex $sink 1] eq $net} {
      lappend pins [lindex $sink 0]
      set owner [lindex $sink 2]
    }
  }
  set pins [lsort -unique $pins]
  set more [expr {[llength $pins] > 6 ? " and [expr {[llength $pins] - 6}] more" : ""}]
  puts "antenna $::env(ANTENNA_LEVEL) net $index$where: $net, $verdict at ratio $ratio from $layer,\
    driven by [driver_of $owner $net], into [join [lrange $pins 0 5] {, }]$more"
}
