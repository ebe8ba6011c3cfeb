# ============================================================================
# abstract.tcl: bankrow abstract and netlist for the top
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl

open_checkpoint $::env(INPUT)

# ============================================================================
# Netlist
# ============================================================================

set physical_cells [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_cells $level_dir/$design.v

# ============================================================================
# Abstract
# ============================================================================

# The M6 bands are obstructions of the partition's own flow and go before
# the abstract is written, so the bands show free to the top.
set block [ord::get_db_block]
set band_ranges {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend band_ranges [list [microns [$box yMin]] [microns [$box yMax]]]
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $level_dir/$design.full.lef

# Below M6 the partition is taken whole. M6 is closed outside the reserved
# bands, so that a change of the partition's own M6 wiring can never meet a
# top wire. The cover leaves out the supply straps, which the top's grid
# reaches from M7, and a notch at each M6 signal pin, through which the top
# reaches the pin from the edge. Implant layers are left out.
set die        [$block getDieArea]
set die_rect   [format "RECT 0 0 %.3f %.3f ;" [microns [$die xMax]] [microns [$die yMax]]]
set whole      {M1 M2 M3 M4 M5}

# The cover keeps three M6 spacings (0.096 um) from every signal pin, band
# and supply strap, and a notch reaches 0.1 um beyond its pin's end. The
# top reads the cover as routing blockages of its own, which its router
# takes as wide metal, with the 0.072 um spacing of M6 wider than 0.032:
# at one and two spacings the top's detailed route kept about 1,000 M6
# spacing markers between the blockages and the wires on the partition's
# pins.
set spacing    [[[ord::get_db_tech] findLayer M6] getSpacing]
set clearance  [expr {3 * $spacing}]
set notch_x    [expr {[dbu $pin_depth] + [dbu 0.1]}]
set die_x      [$die xMax]
set die_y      [$die yMax]
set cuts       {}
foreach band $band_ranges {
  lassign $band low high
  lappend cuts [list 0 [expr {[dbu $low] - $clearance}] $die_x [expr {[dbu $high] + $clearance}]]
}
set notch_count 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      if {$supply} {
        lappend cuts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        continue
      }
      set y0 [expr {[$box yMin] - $clearance}]
      set y1 [expr {[$box yMax] + $clearance}]
      if {[$box xMin] < $die_x / 2} {
        lappend cuts [list 0 $y0 $notch_x $y1]
      } else {
        lappend cuts [list [expr {$die_x - $notch_x}] $y0 $die_x $y1]
      }
      incr notch_count
    }
  }
}

# Closed intervals of a range, with the given intervals taken out
proc interval_rest {low high cuts} {
  set rest {}
  set next $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_high <= $next || $cut_low >= $high} {
      continue
    }
    if {$cut_low > $next} {
      lappend rest [list $next $cut_low]
    }
    set next [expr {max($next, $cut_high)}]
  }
  if {$next < $high} {
    lappend rest [list $next $high]
  }
  return $rest
}

# The cover, slab by slab between the cuts' edges; a slab whose open
# x ranges equal the slab's below it extends that slab's rectangles.
set edges [list 0 $die_y]
foreach cut $cuts {
  lassign $cut x0 y0 x1 y1
  lappend edges [expr {min(max($y0, 0), $die_y)}] [expr {min(max($y1, 0), $die_y)}]
}
set edges [lsort -integer -unique $edges]
set m6_cover {}
set open_pieces {}
set open_from 0
for {set k 0} {$k < [llength $edges] - 1} {incr k} {
  set y0 [lindex $edges $k]
  set y1 [lindex $edges [expr {$k + 1}]]
  set spans {}
  foreach cut $cuts {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    if {$cut_y0 <= $y0 && $cut_y1 >= $y1} {
      lappend spans [list $cut_x0 $cut_x1]
    }
  }
  set pieces [interval_rest 0 $die_x $spans]
  if {$pieces ne $open_pieces} {
    foreach piece $open_pieces {
      lappend m6_cover [list [lindex $piece 0] $open_from [lindex $piece 1] $y0]
    }
    set open_pieces $pieces
    set open_from $y0
  }
}
foreach piece $open_pieces {
  lappend m6_cover [list [lindex $piece 0] $open_from [lindex $piece 1] $die_y]
}
set m6_lines [lmap rect $m6_cover {
  format "        RECT %.4f %.4f %.4f %.4f ;" {*}[lmap value $rect {microns $value}]
}]
set input      [open $level_dir/$design.full.lef]
set output     [open $level_dir/$design.lef.tmp w]
set in_obs     0
set layer      ""
set m6_written 0
foreach line [split [read $input] "\n"] {
  set words [string trim $line]
  if {!$in_obs} {
    puts $output $line
    if {$words eq "OBS"} {
      set in_obs 1
      foreach name $whole {
        puts $output "      LAYER $name ;"
        puts $output "        $die_rect"
      }
    }
    continue
  }
  if {$words eq "END"} {
    set in_obs 0
    puts $output $line
  } elseif {[regexp {^LAYER\s+(\S+)} $words -> layer]} {
    if {$layer eq "M6" && !$m6_written} {
      puts $output $line
      puts $output [join $m6_lines "\n"]
      set m6_written 1
    }
  }
}
close $input
close $output
if {!$m6_written} {
  utl::error FLW 84 "the written abstract has no M6 obstruction to close"
}
file rename -force $level_dir/$design.lef.tmp $level_dir/$design.lef
file delete $level_dir/$design.full.lef

# The written abstract must keep the bands free of any M6 obstruction.
set channel [open $level_dir/$design.lef]
set text [read $channel]
close $channel
set obs_text [string range $text [string first "  OBS" $text] end]
set m6_rects {}
set layer ""
foreach line [split $obs_text "\n"] {
  regexp {LAYER\s+(\S+)} $line -> layer
  if {$layer eq "M6" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    lappend m6_rects [list $y0 $y1]
  }
}
set blocked 0
foreach band $band_ranges {
  lassign $band low high
  foreach rect $m6_rects {
    lassign $rect y0 y1
    if {$y1 > $low + 1e-3 && $y0 < $high - 1e-3} {
      incr blocked
    }
  }
}
if {$blocked} {
  utl::error FLW 91 "$blocked M6 obstructions of the abstract lie in the reserved bands"
}
utl::info FLW 92 "abstract written, [llength $m6_rects] M6 obstructions, none in the [llength $band_ranges] bands, $notch_count M6 pin notches"
