#!/usr/bin/env bash
# ============================================================================
# compare_top_views.sh: vrf timing models against flat timing
# ============================================================================

set -u -o pipefail

work=${WORK:-build/checks/compare_top_views}
sta_command=${STA:-sta}
threads=${THREADS:-2}
time_limit=${TIME_LIMIT:-3600}
sdc=${SDC:-constraints/vrf.func.sdc}
model_SS=${MODEL_SS:?}
model_FF=${MODEL_FF:?}
top_netlist=${TOP_NETLIST:?}
block_netlist=${BLOCK_NETLIST:?}
top_spef_pattern=${TOP_SPEF_PATTERN:?}
block_spef_pattern=${BLOCK_SPEF_PATTERN:?}
mkdir -p "$work"
rm -f "$work/table.txt" "$work/ports.tsv"

# Exit status 1 where a model is optimistic, 2 where the comparison is not
# complete: a tool, file, session or figure missing.
incomplete() {
    echo "FAIL  compare_top_views  $1"
    echo "compare_top_views: FAIL, incomplete"
    exit 2
}

for tool in "$sta_command" tclsh timeout; do
    command -v "$tool" >/dev/null || incomplete "$tool is not installed"
done

# ============================================================================
# Sessions
# ============================================================================

# Setup at SS and hold at FF, each timed once with the top's model in a
# wrapper and once flat with the four partitions.
for corner in SS FF; do
    for view in model flat; do
        name=$view.$corner
        model_name=model_$corner
        model=${!model_name}
        top_spef=${top_spef_pattern//CORNER/$corner}
        block_spef=${block_spef_pattern//CORNER/$corner}
        if [ "$view" = model ]; then
            inputs=("$sdc" "$model")
        else
            inputs=("$sdc" "$top_netlist" "$block_netlist" "$top_spef" "$block_spef")
        fi
        missing=""
        for file in "${inputs[@]}"; do
            [ -f "$file" ] || missing="$missing $file"
        done
        [ -z "$missing" ] || incomplete "$name: cannot run, missing$missing"

        rm -f "$work/$name.tsv" "$work/$name.wrapper.v"
        start=$(date +%s)
        VIEW=$view CORNER=$corner OUTPUT=$work/$name SDC=$sdc MODEL=$model \
            TOP_NETLIST=$top_netlist BLOCK_NETLIST=$block_netlist TOP_SPEF=$top_spef BLOCK_SPEF=$block_spef \
            timeout "$time_limit" "$sta_command" -no_init -no_splash -threads "$threads" -exit \
            scripts/compare_top_views.tcl > "$work/$name.log" 2>&1
        status=$?
        echo "compare_top_views  $name: $(( $(date +%s) - start )) s, exit $status"
        if [ $status -eq 124 ]; then
            incomplete "$name: no result within $time_limit s, see $work/$name.log"
        fi
        if [ $status -ne 0 ] || ! grep -q '^COMPARE done' "$work/$name.log" || [ ! -s "$work/$name.tsv" ]; then
            grep -m3 -E '^(Error|COMPARE error)' "$work/$name.log"
            incomplete "$name: no result in $work/$name.log"
        fi
        grep -E '^COMPARE (period|ports)' "$work/$name.log" | sed "s/^COMPARE/  $name/"
    done
done

# ============================================================================
# Table and verdict
# ============================================================================

# Worst slack by class, model and flat, and the largest difference of one
# port (model minus flat); every port is listed in ports.tsv.
tclsh /dev/stdin "$work" <<'TCL' | tee "$work/table.txt"
lassign $argv work

# A model slack may exceed the flat one by 3 ps. The model holds each inner
# clock path as the mean register latency, and the registers on port paths
# lie within 30 ps of that mean, so its 0.1 L term can be 0.1 x 30 ps off.
set tolerance 3.0

set classes {lane_wr lane_rd cmd cmd_ready rst_n axi_rst_n axi_in axi_out scan_in scan_out}
array set corner_check {SS setup FF hold}

set slacks [dict create]
set unparsed {}
foreach view {model flat} {
  foreach corner {SS FF} {
    set channel [open $work/$view.$corner.tsv]
    foreach line [split [read -nonewline $channel] "\n"] {
      set fields [split $line "\t"]
      if {[llength $fields] != 8 || [lindex $fields 0] ne $view || [lindex $fields 1] ne $corner} {
        lappend unparsed "$view.$corner.tsv: $line"
        continue
      }
      lassign $fields - - class direction clock port slack register
      set check $corner_check($corner)
      dict set slacks $check $class $port $view [list $slack $register]
    }
    close $channel
  }
}

foreach check [dict keys $slacks] {
  foreach class [dict keys [dict get $slacks $check]] {
    if {$class ni $classes} {
      lappend classes $class
    }
  }
}

set ports [open $work/ports.tsv w]
puts $ports [join {check class port model flat difference model_pin flat_register} "\t"]
puts [format "%-6s %-10s %6s %9s %9s %8s %11s  %s" check class ports model flat diff "port diff" at]
set misses {}
set gaps {}
set notes {}
foreach check {setup hold} {
  foreach class $classes {
    if {![dict exists $slacks $check $class]} {
      lappend gaps "$check $class: no port timed"
      puts [format "%-6s %-10s %6s %9s %9s %8s %11s" $check $class 0 -- -- -- --]
      continue
    }
    set worst(model) ""
    set worst(flat) ""
    set largest ""
    set largest_port ""
    set optimistic 0
    set blank {}
    set unconnected {}
    dict for {port figures} [dict get $slacks $check $class] {
      set values {}
      foreach view {model flat} {
        set slack none
        set pin($view) ""
        if {[dict exists $figures $view]} {
          lassign [dict get $figures $view] slack pin($view)
        }
        if {![string is double -strict $slack]} {
          set slack ""
        } elseif {$worst($view) eq "" || $slack < $worst($view)} {
          set worst($view) $slack
        }
        lappend values $slack
      }
      lassign $values model flat
      if {$model eq "" && $flat eq ""} {
        lappend unconnected $port
        puts $ports [join [list $check $class $port "" "" "" "" ""] "\t"]
        continue
      }
      if {$model eq "" || $flat eq ""} {
        lappend blank $port
        puts $ports [join [list $check $class $port $model $flat "" $pin(model) $pin(flat)] "\t"]
        continue
      }
      set difference [expr {$model - $flat}]
      puts $ports [join [list $check $class $port $model $flat [format %.2f $difference] $pin(model) $pin(flat)] "\t"]
      if {$largest eq "" || $difference > $largest} {
        set largest $difference
        set largest_port $port
      }
      if {$difference > $tolerance} {
        incr optimistic
      }
    }
    set count [dict size [dict get $slacks $check $class]]
    if {$worst(model) ne "" && $worst(flat) ne ""} {
      set class_difference [format %8.1f [expr {$worst(model) - $worst(flat)}]]
    } else {
      set class_difference [format %8s --]
    }
    set figures {}
    foreach value [list $worst(model) $worst(flat)] {
      if {$value eq ""} {
        lappend figures [format %9s --]
      } else {
        lappend figures [format %9.1f $value]
      }
    }
    puts [format "%-6s %-10s %6d %s %s %s %11s  %s" $check $class $count {*}$figures $class_difference \
      [expr {$largest eq "" ? "--" : [format %.1f $largest]}] $largest_port]
    if {[llength $unconnected]} {
      lappend notes "$check $class: [llength $unconnected] of $count ports have a path in neither view ([lrange $unconnected 0 4])"
    }
    if {[llength $blank]} {
      lappend gaps "$check $class: [llength $blank] of $count ports without a figure ([lrange $blank 0 4])"
    }
    if {$optimistic} {
      lappend misses [format "%s %s: %d of %d ports optimistic by up to %.1f ps (%s), tolerance %.0f ps" \
        $check $class $optimistic $count $largest $largest_port $tolerance]
    }
  }
}
close $ports

puts ""
foreach note $notes {
  puts "note: $note"
}
foreach line [lrange $unparsed 0 4] {
  puts "FAIL  compare_top_views  unparsed line in $line"
}
foreach gap $gaps {
  puts "FAIL  compare_top_views  $gap"
}
foreach miss $misses {
  puts "FAIL  compare_top_views  $miss"
}
if {[llength $unparsed] || [llength $gaps]} {
  puts "compare_top_views: FAIL, incomplete"
  exit 2
}
if {[llength $misses]} {
  puts "compare_top_views: FAIL, [llength $misses] classes optimistic"
  exit 1
}
puts "compare_top_views: PASS, no model slack more than $tolerance ps above flat"
TCL
exit "${PIPESTATUS[0]}"
