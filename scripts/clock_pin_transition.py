#!/usr/bin/env python3
"""Usage, from the project's root:

    python3 scripts/clock_pin_transition.py --top build/top/final/act_top.odb --top-spef build/top/final/act_top.spef \
        --views build/tracker/views --sdc constraints/act_tracker_views.sdc
"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
PARTITIONS = ("u_tracker_se", "u_tracker_ne", "u_tracker_sw", "u_tracker_nw")
MODE_SDC = "constraints/act_top_func.sdc"
TIMEOUT = 1800

# One corner per session, with the partition's view of that corner. The views' constraints are
# evaluated in an interpreter of their own, in which the timer's commands do nothing and
# set_input_transition is recorded, so the figure comes from the file as written for that corner.
SESSION = r"""
set corner $::env(CPT_CORNER)
set reader [interp create]
$reader eval {
  set transitions {}
  proc get_ports {args} { return [lindex $args end] }
  proc set_input_transition {args} {
    set flags {}
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-rise -fall -min -max -clock_fall}} {
        lappend flags $word
      } elseif {$word eq "-clock"} {
        incr index
      } else {
        lappend words $word
      }
    }
    lappend ::transitions [list $flags {*}$words]
  }
  proc source {args} {}
  proc set_driving_cell {args} {}
  proc unknown {args} { return "" }
}
$reader eval [list set ::env(VIEWS_CORNER) $corner]
$reader eval [list set file $::env(CPT_VIEWS_SDC)]
$reader eval {
  set channel [open $file]
  set text [read $channel]
  close $channel
  eval $text
}
foreach entry [$reader eval {set transitions}] {
  lassign $entry flags value ports
  if {"clk" ni $ports} continue
  if {"-min" in $flags && "-max" ni $flags} continue
  foreach rf {rise fall} {
    if {"-rise" in $flags || "-fall" in $flags} {
      if {"-$rf" ni $flags} continue
    }
    set assumed($rf) $value
  }
}
interp delete $reader
foreach rf {rise fall} {
  if {![info exists assumed($rf)] || ![string is double -strict $assumed($rf)]} {
    puts "clock_pin_transition: FAIL: $::env(CPT_VIEWS_SDC) gives clk no $rf transition at $corner"
    exit 1
  }
}
puts [format "assumed %s rise %.3f fall %.3f" $corner $assumed(rise) $assumed(fall)]

foreach lib $::env(CPT_LIBS) {
  read_liberty $lib
}
read_db $::env(CPT_ODB)
if {[info exists ::env(CPT_SPEF)]} {
  read_spef $::env(CPT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CPT_SDC)
set_propagated_clock [all_clocks]

foreach name $::env(CPT_PARTITIONS) {
  set pin [get_pins -quiet $name/clk]
  if {$pin eq ""} {
    puts "clock_pin_transition: FAIL: no pin $name/clk"
    exit 1
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver [expr {$driver eq "" ? "port" : [get_full_name $driver]}]
  puts [format "pin %s %s rise %.3f fall %.3f driver %s" $corner $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $driver]
}
puts "clock_pin_transition: session $corner done"
"""


def fail(message):
    print(f"clock_pin_transition: FAIL: {message}")
    sys.exit(1)


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    return path


def libraries(corner, views):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_*_LVT_{corner}_nldm_2*")))
    if not found:
        fail(f"no Liberty files for corner {corner} in {platform}")
    found.append(need(os.path.join(platform, "fakeregfile_128x64.lib")))
    found.append(need(os.path.join(views, f"act_tracker_{corner}.lib")))
    return found


def session(corner, options, script):
    environment = dict(os.environ, CPT_CORNER=corner, CPT_ODB=options.top, CPT_VIEWS_SDC=options.sdc,
                       CPT_SDC=MODE_SDC, CPT_LIBS=" ".join(libraries(corner, options.views)),
                       CPT_PARTITIONS=" ".join(PARTITIONS))
    if options.top_spef:
        environment["CPT_SPEF"] = options.top_spef
    command = ["openroad", "-no_splash", "-exit", "-threads", str(options.threads), script]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"the {corner} session ran past {TIMEOUT} s")
    log = os.path.join(options.work, f"{corner}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("clock_pin_transition: FAIL"):
            print(line)
            sys.exit(1)
    if result.returncode != 0 or f"clock_pin_transition: session {corner} done" not in result.stdout:
        fail(f"the {corner} session did not finish (log {log})")

    assumed = None
    pins = {}
    for line in result.stdout.splitlines():
        if line.startswith("assumed "):
            found = re.fullmatch(rf"assumed {corner} rise ([0-9.]+) fall ([0-9.]+)", line)
            if not found:
                fail(f"{corner}: unparsed line {line!r}")
            assumed = {"rise": float(found.group(1)), "fall": float(found.group(2))}
        elif line.startswith("pin "):
            found = re.fullmatch(rf"pin {corner} (\S+) rise ([0-9.]+) fall ([0-9.]+) driver (\S+)", line)
            if not found:
                fail(f"{corner}: unparsed line {line!r}")
            pins[found.group(1)] = {"rise": float(found.group(2)), "fall": float(found.group(3)), "driver": found.group(4)}
    if assumed is None:
        fail(f"{corner}: no assumed transition in the log {log}")
    if sorted(pins) != sorted(PARTITIONS):
        fail(f"{corner}: clock pins {sorted(pins)}, not those of {', '.join(PARTITIONS)}")
    return assumed, pins


def main():
    parser = argparse.ArgumentParser(description="clock transition at each partition's clock pin against its views")
    parser.add_argument("--top", default="build/top/final/act_top.odb")
    parser.add_argument("--top-spef")
    parser.add_argument("--views", default="build/tracker/views")
    parser.add_argument("--sdc", default="constraints/act_tracker_views.sdc")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", default="build/checks/clock_pins")
    options = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad is not on the path")
    need(options.top)
    need(options.sdc)
    need(MODE_SDC)
    if options.top_spef:
        need(options.top_spef)
    else:
        print("note: no extracted parasitics given, so the placement estimate stands in for the top's wires")
    os.makedirs(options.work, exist_ok=True)
    script = os.path.join(options.work, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)

    worse = []
    for corner in CORNERS:
        assumed, pins = session(corner, options, script)
        for name in PARTITIONS:
            delivered = pins[name]
            for rf in ("rise", "fall"):
                margin = assumed[rf] - delivered[rf]
                verdict = "ok  " if margin >= 0 else "MISS"
                print(f"{verdict} {corner} {name}/clk {rf}: delivered {delivered[rf]:.3f} ps, views assume "
                      f"{assumed[rf]:.3f} ps ({margin:+.3f} ps), driven by {delivered['driver']}")
                if margin < 0:
                    worse.append(f"{corner} {name}/clk {rf}")
    if worse:
        fail(f"{len(worse)} delivered clock transitions are worse than the views assume: {', '.join(worse)}")
    print(f"clock_pin_transition: PASS, every partition clock pin at {', '.join(CORNERS)} within the transition of {options.sdc}")


if __name__ == "__main__":
    main()
