# ============================================================================
# route_repair.tcl: slew, load, hold and setup repair on a routed design
# ============================================================================

# Every round on a routed design follows the same steps: note the cells,
# repair on extracted parasitics, legalize the new and resized cells alone
# around the old ones, which stay where they are, and route their nets
# again.

# Placement status and master of every instance, by name.
proc cell_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  return $before
}

# Legalizes and routes again the cells that are new or resized since the
# snapshot `before`; the command in `connect` joins them to the supplies.
# The incremental global route must have been started ahead of the repair.
# Returns the number of nets routed again; with none, nothing is routed.
proc reroute_changed {before connect tag markers_report drc_report} {
  global route_end_iteration
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 0]
    }
  }
  eval $connect

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # A repair that undoes its own moves leaves the nets it touched without
  # wires, though no cell differs (round 3 of the first run of this flow:
  # no cell changed, and the stage stopped on unrouted nets).
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $nets [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set nets [$net getName] $net
    incr unwired
  }
  if {[dict size $nets] == 0} {
    global_route -end_incremental -allow_congestion -congestion_report_file $markers_report
    utl::info FLW 89 "$tag: nothing left that the repair can change"
    return 0
  }
  utl::info FLW 82 "$tag: [llength $changed] cells added or resized, [dict size $nets] nets routed again, $unwired of them without a wire"

  # The new buffers crowd a few global cells; the detailed router clears
  # such local overflow, so it is reported and not stopped on.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $markers_report
  detailed_route \
    -output_drc      $drc_report \
    -droute_end_iter $route_end_iteration \
    -verbose         1
  return [dict size $nets]
}

# Extraction of the partition in a session of its own, on a saved copy,
# since it drops the router's patches from the database that this session
# goes on to save. Estimates are loaded first, so that the resizer models
# the nets it makes; the extracted values then replace them on every routed
# net. Returns the worst setup and hold slack.
proc extracted_slacks {stage} {
  global level_dir corners
  set copy $level_dir/${stage}_work.odb
  set spef $level_dir/${stage}.spef
  save_checkpoint $copy
  exec env INPUT=$copy OUTPUT=$spef \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/common/extract.tcl > $level_dir/logs/${stage}_extract.log 2>@1
  file delete $copy
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# True when a round's figures need no further round: setup met, hold at
# its target (in ps) and no slew or load miss.
proc routed_closed {setup_slack hold_slack hold_target electrical_misses} {
  return [expr {$setup_slack >= 0 && $hold_slack >= [sta::time_ui_sta $hold_target]
                && $electrical_misses == 0}]
}

# One round on extracted parasitics: slew and load repair where extraction
# found misses, hold repair, then the changed cells legalized and routed.
proc repair_routed {round electrical_misses connect} {
  global route_hold_margin route_electrical_margin hold_buffer_percent report_dir
  set before [cell_snapshot]

  # Extracted wires run longer than the estimates that the tree's repair
  # saw, so a few long nets need a buffer more.
  global_route -start_incremental
  if {$electrical_misses > 0} {
    repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin -verbose
    upsize_slew_drivers
  }
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  return [reroute_changed $before $connect "round $round" \
    $report_dir/overflow_markers_round$round.rpt $report_dir/detail_route_drc.rpt]
}

# The next larger size of a cell in its family and flavour, leaving out the
# flow's barred sizes (x1p and xp, which crowd the pins: NAND2x1p5 allows
# 23 fF where NAND2x1 allows 46). Returns "" where there is none.
proc next_size {master} {
  global dont_use_patterns
  if {![regexp {^(.*)x(p?[0-9]+(?:p[0-9]+)?)(_ASAP7_.*)$} [$master getName] -> family size flavour]} {
    return ""
  }
  set strength [string map {p .} [regsub {^p} $size {0p}]]
  set barred [lsearch -all -inline -glob $dont_use_patterns {*x*p*}]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {. \\.} $family]x(p?\[0-9\]+(?:p\[0-9\]+)?)[string map {. \\.} $flavour]\$" $name -> other]} {
        continue
      }
      set skip 0
      foreach pattern $barred {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      set other_strength [string map {p .} [regsub {^p} $other {0p}]]
      if {$other_strength > $strength && ($best eq "" || $other_strength < [lindex $best 0])} {
        set best [list $other_strength $candidate]
      }
    }
  }
  return [lindex $best 1]
}

# Sizes each instance one step up; `message` is the FLW number of the note.
proc upsize_instances {instances message} {
  foreach inst $instances {
    set master [$inst getMaster]
    set larger [next_size $master]
    if {$larger eq ""} {
      utl::warn FLW 86 "no larger size of [$master getName] for [$inst getName]"
      continue
    }
    $inst swapMaster $larger
    utl::info FLW $message "[$inst getName]: [$master getName] to [$larger getName]"
  }
}

# Instances at the pins that a check type reports as violated.
proc violating_instances {check} {
  set block [ord::get_db_block]
  tee -variable report -quiet [list report_check_types $check -violators]
  set instances {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      utl::warn FLW 88 "$check miss at $inst_name/$pin_name: instance not found"
      continue
    }
    lappend instances [list $inst $pin_name]
  }
  return $instances
}

# Drivers of pins whose extracted slew is still over the limit, one size
# up. The resizer judges a net by its estimated wire, which misses routing
# detours, so it leaves such nets as they are (a NAND2x1 on 27 fF of routed
# wire, 383 ps at SS, in bankrow-signoff-4).
proc upsize_slew_drivers {} {
  set drivers [dict create]
  foreach miss [violating_instances -max_slew] {
    lassign $miss inst pin_name
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  upsize_instances [dict values $drivers] 87
}
