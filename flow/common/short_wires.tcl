# ============================================================================
# short_wires.tcl: true shapes of wires that the GDS stream would join
# ============================================================================

# KLayout joins a DEF path whose end piece is shorter than the wire width
# into one path and loses the extension at the joint. The wires of every net
# that has such a piece are listed with their true shapes, and the GDS
# stream adds them.
proc write_short_wires {file} {
  set channel [open $file w]
  puts $channel "units [[ord::get_db_block] getDbUnitsPerMicron]"
  set short_nets 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes {}
    set short 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [$piece cget -layer]
        set box [$shape getBox]
        if {min([$box dx], [$box dy]) < [$layer getWidth]} {
          set short 1
        }
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$short} {
      incr short_nets
      foreach shape $shapes {
        puts $channel [join $shape " "]
      }
    }
  }
  close $channel
  utl::info FLW 85 "$short_nets nets with wire pieces shorter than their width"
}
