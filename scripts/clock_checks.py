#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = Path("build/flow/results/ihp-sg13g2/seacoast_cfw/clk")
OUT = Path("build/clock")
SKEW_LIMIT_NS = 0.6
CORE_CLOCK = "clk_core"
REGISTER_CLOCK = "reg_clk"
TRUNK_RULE = "grade_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
FANOUT_LIMIT = 8
SELFTEST_BUFFER = "sg13g2_buf_1"
SELFTEST_CHAIN = 6
THREADS = 4
SECONDS = 240
LISTED = 40


class CheckError(Exception):
    pass


def kit_libraries():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    paths = [
        kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        kit / "sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib",
    ]
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing kit library {path}")
    return paths


def wire_rc():
    path = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/setRC.tcl"
    if not path.is_file():
        raise CheckError(f"missing layer RC settings {path}")
    return path


def session(database, out):
    lines = [f"read_liberty {{{path}}}" for path in kit_libraries()]
    lines += [
        f"read_db {{{database}}}",
        "set ::clock_tree_built 1",
        "read_sdc constraints/func.sdc",
        f"set out [open {{{out}}} w]",
    ]
    return "\n".join(lines) + "\n"


def run_openroad(script, folder, name):
    folder.mkdir(parents=True, exist_ok=True)
    tcl = folder / f"{name}.tcl"
    log = folder / f"{name}.log"
    tcl.write_text(script)
    command = ["timeout", str(SECONDS), "openroad", "-no_init", "-no_splash", "-threads", str(THREADS),
               "-exit", str(tcl)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except OSError as error:
        raise CheckError(f"openroad could not start: {error}")
    if result.returncode == 124:
        raise CheckError(f"openroad timed out after {SECONDS} s (log in {log})")
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if line.startswith("[ERROR")]
        errors = errors or [line for line in lines if line.startswith("Error")]
        cause = f": {errors[-1]}" if errors else ""
        raise CheckError(f"openroad stopped with status {result.returncode}{cause} (log in {log})")


def read_records(path, fields):
    if not path.is_file():
        raise CheckError(f"openroad wrote no {path}")
    records = {kind: [] for kind in fields}
    done = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split("\t")
        kind = parts[0]
        if kind == "done" and len(parts) == 2:
            done = int(parts[1])
            continue
        if done is not None or kind not in fields or len(parts) != fields[kind] + 1:
            raise CheckError(f"{path}:{number}: unexpected line {line!r}")
        records[kind].append(parts[1:])
    if done is None:
        raise CheckError(f"{path} ends before its last line")
    return records, done


# parasitics where the database has no extraction: global routes where it has guides, else placement
ESTIMATE_TCL = r"""
set block [ord::get_db_block]
set mode placement
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set mode global_routing
    break
  }
}
source $rc
estimate_parasitics -$mode
puts $out "parasitics\t$mode"
"""


# The timer takes the SPEF of another block without a word, so the design name is compared before it is read.
EXTRACTION_TCL = r"""
set block [ord::get_db_block]
set file [open $spef]
set design ""
for {set number 0} {$number < 40 && [gets $file line] >= 0} {incr number} {
  if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
    break
  }
}
close $file
if {$design ne [$block getName]} {
  error "$spef is the extraction of \"$design\", not of [$block getName]"
}
read_spef $spef
puts $out "parasitics\textraction"

# annotation
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
}

proc driver_class {name} {
  upvar clock_nets clock_nets
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "$name of the annotation report is neither a pin nor a port"
    }
    set net [[sta::sta_to_db_port $port] getNet]
  }
  if {$net eq "NULL"} {
    return open
  }
  if {[dict exists $clock_nets $net]} {
    return clock
  }
  return signal
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
foreach line [split [string trimright $annotation "\n"] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> drivers section]} {
    set section [lindex $section 0]
    puts $out "annotation\t$section\t$drivers"
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    puts $out [join [list driver $section [driver_class $driver] $driver] "\t"]
  } elseif {$section eq "partially" && [regexp {^  (\S+)$} $line -> load]} {
    puts $out "load\t$load"
  } else {
    error "unexpected line in the annotation report: $line"
  }
}
"""

PARASITIC_FIELDS = {"parasitics": 1, "annotation": 2, "driver": 3, "load": 1}


def shown(path):
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def parasitics_tcl(spef):
    if spef is None:
        return f"set rc {{{wire_rc()}}}\n" + ESTIMATE_TCL
    if not spef.is_file():
        raise CheckError(f"no SPEF {shown(spef)}")
    return f"set spef {{{spef}}}\n" + EXTRACTION_TCL


# A driver whose net has no parasitics fails the check, on a clock net or not. Outputs without a net (the unused Q_N
# of a register, a dummy load of the tree builder) have nothing to extract and are only counted.
def read_parasitics(records, spef, log):
    if len(records["parasitics"]) != 1:
        raise CheckError("the session names no parasitics")
    mode = records["parasitics"][0][0]
    if spef is None:
        return f"{mode} parasitics", []
    name = shown(spef)
    counts = {section: int(count) for section, count in records["annotation"]}
    if mode != "extraction" or sorted(counts) != ["partially", "unannotated"] or len(records["annotation"]) != 2:
        raise CheckError(f"the annotation report of {name} could not be read")
    drivers = {}
    for section, kind, pin in records["driver"]:
        drivers.setdefault(section, {}).setdefault(kind, []).append(pin)
    for section, count in counts.items():
        listed = sum(len(pins) for pins in drivers.get(section, {}).values())
        if listed != count:
            raise CheckError(f"the annotation report of {name} lists {listed} {section} unannotated drivers "
                             f"instead of {count}")

    problems = []
    warnings = [line for line in log.read_text(errors="replace").splitlines()
                if line.startswith("[WARNING STA-") and spef.name in line]
    if warnings:
        problems.append(f"warnings reading it: {len(warnings)}, first {warnings[0]}")
    missing = drivers.get("unannotated", {})
    for kind, label in (("clock", "clock nets"), ("signal", "other nets")):
        pins = sorted(missing.get(kind, []))
        if pins:
            more = f" and {len(pins) - LISTED} more" if len(pins) > LISTED else ""
            problems.append(f"{label} without parasitics: {len(pins)}, driven from {', '.join(pins[:LISTED])}{more}")
    partial = sorted(pin for pins in drivers.get("partially", {}).values() for pin in pins)
    if partial:
        problems.append(f"nets with loads left out: {len(partial)}, e.g. the one from {partial[0]}")
    if problems:
        raise CheckError(f"the sign-off extraction {name} does not cover the database ({'; '.join(problems)})")
    notes = []
    open_pins = sorted(missing.get("open", []))
    if open_pins:
        notes.append(f"{len(open_pins)} driver pins without a net carry no parasitics, e.g. {open_pins[0]}")
    return f"sign-off extraction {name}", notes


# skew

SKEW_TCL = r"""
foreach name [list $core_clock $register_clock] {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL" || ![$clock is_propagated]} {
    error "$name is missing or not propagated"
  }
}
sta::worst_slack_cmd max

set count 0
foreach pin [sta::all_registers -clock_pins] {
  incr count
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]

  # active edge at the pin
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$active eq ""} {
    puts $out "noedge\t$name"
    continue
  }

  # latency from the source edge, late and early
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator $active $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
      dict lappend found "$clock $source" $side $latency
    }
    $paths finish
  }
  if {![dict size $found]} {
    puts $out "idle\t$name"
    continue
  }
  set kind register
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set kind macro
  }
  dict for {key values} $found {
    set late {}
    set early {}
    foreach {side value} $values {
      lappend [expr {$side eq "max" ? "late" : "early"}] $value
    }
    if {![llength $late] || ![llength $early]} {
      error "$name has no [expr {[llength $late] ? "early" : "late"}] arrival from [lindex $key 0]"
    }
    puts $out [join [list sink {*}$key $kind [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] $name] "\t"]
  }
}
puts $out "done\t$count"
close $out
"""

SKEW_FIELDS = dict(PARASITIC_FIELDS, sink=6, noedge=1, idle=1)


class Group:
    def __init__(self, label, sinks):
        self.label = label
        self.sinks = sinks
        self.latest = max(sinks, key=lambda sink: sink["late"])
        self.earliest = min(sinks, key=lambda sink: sink["late"])
        self.spread = self.latest["late"] - self.earliest["late"]
        self.mean = sum(sink["late"] for sink in sinks) / len(sinks)
        self.early_spread = max(sink["early"] for sink in sinks) - min(sink["early"] for sink in sinks)


def measure_skew(database, folder, spef=None):
    out = folder / "skew.txt"
    out.unlink(missing_ok=True)
    header = session(database, out) + f"set core_clock {CORE_CLOCK}\nset register_clock {REGISTER_CLOCK}\n"
    run_openroad(header + parasitics_tcl(spef) + SKEW_TCL, folder, "skew")
    records, count = read_records(out, SKEW_FIELDS)
    parasitics, notes = read_parasitics(records, spef, folder / "skew.log")
    sinks = []
    for clock, source, kind, late, early, pin in records["sink"]:
        sinks.append({"clock": clock, "source": source, "kind": kind, "late": float(late), "early": float(early),
                      "pin": pin})
    return {"parasitics": parasitics, "notes": notes, "sinks": sinks, "count": count,
            "noedge": [row[0] for row in records["noedge"]], "idle": [row[0] for row in records["idle"]]}


def skew_groups(sinks):
    core = [sink for sink in sinks if sink["clock"] == CORE_CLOCK]
    register = [sink for sink in sinks if sink["clock"] == REGISTER_CLOCK]
    groups = {}
    rising = [sink for sink in core if sink["source"] == "rise"]
    falling = [sink for sink in core if sink["source"] == "fall"]
    if rising:
        groups["rising"] = Group(f"{CORE_CLOCK} rising-edge registers and macros", rising)
    if falling:
        groups["falling"] = Group(f"{CORE_CLOCK} falling-edge registers", falling)
    if core:
        groups["core"] = Group(f"{CORE_CLOCK} all sinks (information)", core)
    if register:
        groups["register"] = Group(f"{REGISTER_CLOCK} (information)", register)
    return groups


def judge_skew(measured):
    failures = []
    sinks = measured["sinks"]
    print(f"skew: {measured['count']} register and macro clock pins, {measured['parasitics']}, "
          f"late arrivals from the source edge, slow corner")
    for note in measured["notes"]:
        print(f"  note: {note}")
    for pin in measured["noedge"]:
        failures.append(f"no active clock edge found at {pin}")
    if measured["idle"]:
        print(f"  note: {len(measured['idle'])} clock pins see no clock, e.g. {measured['idle'][0]}")
    groups = skew_groups(sinks)
    if "rising" not in groups:
        failures.append(f"no rising-edge sink of {CORE_CLOCK} found")
    kinds = {}
    for sink in sinks:
        if sink["clock"] == CORE_CLOCK:
            kinds[(sink["source"], sink["kind"])] = kinds.get((sink["source"], sink["kind"]), 0) + 1
    print("  " + ", ".join(f"{count} {kind}s from the {source}" for (source, kind), count in sorted(kinds.items())))
    for key, group in groups.items():
        judged = key in ("rising", "falling")
        verdict = ""
        if judged:
            verdict = "PASS" if group.spread <= SKEW_LIMIT_NS else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{group.label} spread {group.spread:.3f} ns over {SKEW_LIMIT_NS} ns")
        print(f"  {group.label}: {len(group.sinks)} pins, spread {group.spread:.3f} ns "
              f"(early {group.early_spread:.3f} ns) {verdict}".rstrip())
        print(f"    min {group.earliest['late']:.3f} ns at {group.earliest['pin']}")
        print(f"    max {group.latest['late']:.3f} ns at {group.latest['pin']}")
        print(f"    mean {group.mean:.3f} ns")
    print(f"skew: {'FAIL' if failures else 'PASS'} (limit {SKEW_LIMIT_NS} ns per clock edge)")
    for failure in failures:
        print(f"  FAIL {failure}")
    return failures, groups


def check_skew(database, folder, spef=None):
    started = time.monotonic()
    try:
        failures, _ = judge_skew(measure_skew(database, folder, spef))
    except CheckError as error:
        print(f"skew: FAIL, the check could not run: {error}")
        failures = [str(error)]
    print(f"skew: {time.monotonic() - started:.0f} s")
    return failures


# clock paths of the worst setup paths

PATHS_TCL = r"""
report_checks -path_delay max -path_group $core_clock -group_path_count $count -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > $report
puts $out "done\t$count"
close $out
"""

PATH_COUNT = 10
STEP = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
NOTE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S.*)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def parse_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        sides = []
        side = None
        slack = None
        crpr = 0.0
        for line in lines:
            step = STEP.match(line)
            note = NOTE.match(line)
            if note and note.group(3) == "clock source latency":
                side = {"origin": float(note.group(2)), "steps": []}
                sides.append(side)
            elif step and side is not None:
                pin, time = step.group(4), float(step.group(2))
                side["steps"].append((pin, time))
                if pin.startswith((start if len(sides) == 1 else end) + "/"):
                    side = None
            elif note and note.group(3) == "clock reconvergence pessimism":
                crpr = float(note.group(1))
            elif SLACK.match(line):
                slack = float(SLACK.match(line).group(1))
        if len(sides) != 2 or slack is None or not all(side["steps"] for side in sides):
            raise CheckError(f"the path from {start} to {end} could not be read")
        launch, capture = sides
        shared = {pin: time for pin, time in capture["steps"]}
        common = [(pin, time) for pin, time in launch["steps"] if pin in shared]
        if not common:
            raise CheckError(f"the clock paths from {start} to {end} share no pin")
        pin, at_launch = common[-1]
        paths.append({
            "start": start, "end": end, "slack": slack, "crpr": crpr, "common": pin,
            "launch": launch["steps"][-1][1] - launch["origin"],
            "capture": capture["steps"][-1][1] - capture["origin"],
            "launch_uncommon": launch["steps"][-1][1] - at_launch,
            "capture_uncommon": capture["steps"][-1][1] - shared[pin]})
    return paths


def report_paths(database, folder, spef=None):
    started = time.monotonic()
    out = folder / "paths.txt"
    report = folder / "paths.rpt"
    for path in (out, report):
        path.unlink(missing_ok=True)
    header = session(database, out) + (f"set core_clock {CORE_CLOCK}\nset count {PATH_COUNT}\n"
                                       f"set report {{{report}}}\n")
    try:
        run_openroad(header + parasitics_tcl(spef) + PATHS_TCL, folder, "paths")
        records, count = read_records(out, PARASITIC_FIELDS)
        parasitics, notes = read_parasitics(records, spef, folder / "paths.log")
        if not report.is_file():
            raise CheckError(f"openroad wrote no {report}")
        paths = parse_paths(report.read_text())
        if len(paths) != count:
            raise CheckError(f"{report} holds {len(paths)} paths instead of {count}")
    except CheckError as error:
        print(f"paths: FAIL, the report could not run: {error}")
        return [str(error)]
    print(f"paths: the {count} worst setup paths of {CORE_CLOCK}, {parasitics}, slow corner; latencies from the "
          f"source edge, and the clock path below the last shared pin (information)")
    for note in notes:
        print(f"  note: {note}")
    print(f"  {'slack':>7} {'launch':>7} {'capture':>7} {'uncommon':>17} {'crpr':>6}  path, shared down to")
    for path in paths:
        print(f"  {path['slack']:7.3f} {path['launch']:7.3f} {path['capture']:7.3f} "
              f"{path['launch_uncommon']:8.3f} {path['capture_uncommon']:8.3f} {path['crpr']:6.3f}  "
              f"{path['start']} to {path['end']}, {path['common']}")
    print(f"paths: {time.monotonic() - started:.0f} s")
    return []


# trunk rule

TRUNK_TCL = r"""
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
puts $out "dbu\t[$block getDefUnits]"
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  puts $out "layer\t$name\t[$layer getMinWidth]"
}

# the rule as the database holds it
set ndr [$block findNonDefaultRule $trunk_rule]
if {$ndr ne "NULL"} {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$ndr getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      puts $out "rule\t[$layer getName]\t[$layer_rule getWidth]"
    }
  }
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts $out "gcell\t0\t0"
} else {
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  puts $out "gcell\t[expr {[lindex $xs 1] - [lindex $xs 0]}]\t[expr {[lindex $ys 1] - [lindex $ys 0]}]"
}

# routing stage
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts $out "stage\t$wired\t$guided"

# load classes
sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks [sta::sta_to_db_pin $pin] 1
}
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
}
set classes {}
proc load_class {iterm} {
  upvar sinks sinks clock_nets clock_nets classes classes
  if {[dict exists $sinks $iterm]} {
    return sink
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $classes $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set class other
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set class buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set class inverter
    }
    dict set classes $master $class
  }
  set class [dict get $classes $master]
  if {$class eq "other"} {
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [dict exists $clock_nets [$other getNet]]} {
        return gate
      }
    }
  }
  return $class
}

proc pin_boxes {net} {
  upvar out out
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $out [join [list pin [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $out [join [list pin [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  }
}

proc guides {net} {
  upvar out out
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    puts $out [join [list guide [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  }
}

# The detailed router writes every segment of a net with a rule under that rule's layer width, except the tapered
# ones at pins, which keep the layer's own width. A via carries the rule over to the new layer.
proc wire_shapes {net} {
  upvar out out
  set name [$net getName]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  set layer NULL
  set layer_rule NULL
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set layer_rule NULL
        set last {}
        if {$opcode != $::odb::dbWireDecoder_PATH} {
          set start [$decoder getJunctionValue]
          if {![dict exists $points $start]} {
            error "$name: branch from unknown point $start"
          }
          set last [dict get $points $start]
        }
      } \
      $::odb::dbWireDecoder_RULE {
        set layer_rule [$decoder getRule]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        dict set points [$decoder getJunctionId] $point
        if {[llength $last] && $last ne $point} {
          set width [$layer getWidth]
          if {$layer_rule ne "NULL" && [$layer_rule getLayer] eq $layer} {
            set width [$layer_rule getWidth]
          }
          puts $out [join [list segment $name [$layer getName] $width {*}$last {*}$point] "\t"]
        }
        set last $point
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        puts $out [join [list via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$last] "\t"]
        set layer [$decoder getLayer]
        dict set points [$decoder getJunctionId] $last
        if {$layer_rule ne "NULL"} {
          set layer_rule [[$layer_rule getNonDefaultRule] getLayerRule $layer]
        }
      } \
      $::odb::dbWireDecoder_RECT {
        # A patch is pin-access metal beside a via, not a wire. The Tcl wrapper cannot read its offsets, so only
        # its layer is kept, and patches are left out of the width rule.
        puts $out [join [list patch $name [$layer getName] {*}$last {*}$last] "\t"]
      }
  }
}

set count 0
foreach net [$block getNets] {
  if {![dict exists $clock_nets $net]} {
    continue
  }
  incr count
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [load_class $iterm]
    }
  }
  set class other
  if {"sink" in $loads} {
    set class leaf
  } elseif {"buffer" in $loads || "inverter" in $loads || "gate" in $loads} {
    set class trunk
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  set kinds {}
  foreach load [lsort -unique $loads] {
    lappend kinds "$load:[llength [lsearch -all $loads $load]]"
  }
  set kinds [expr {[llength $kinds] ? [join $kinds ,] : "-"}]
  puts $out [join [list net [$net getName] $class $rule [llength $loads] $kinds] "\t"]
  if {$class ne "trunk"} {
    continue
  }
  pin_boxes $net
  guides $net
  if {[$net getWire] ne "NULL"} {
    wire_shapes $net
  }
}
puts $out "done\t$count"
close $out
"""

TRUNK_FIELDS = {"dbu": 1, "layer": 2, "rule": 2, "gcell": 2, "stage": 2, "net": 5, "pin": 5, "guide": 6,
                "segment": 7, "via": 5, "patch": 6}


def measure_trunks(database, folder):
    out = folder / "trunk.txt"
    out.unlink(missing_ok=True)
    header = session(database, out) + f"set trunk_rule {TRUNK_RULE}\nset trunk_layers {{{' '.join(TRUNK_LAYERS)}}}\n"
    run_openroad(header + TRUNK_TCL, folder, "trunk")
    records, count = read_records(out, TRUNK_FIELDS)
    for kind in ("dbu", "gcell", "stage"):
        if len(records[kind]) != 1:
            raise CheckError(f"{out} holds {len(records[kind])} {kind} lines instead of one")
    if len(records["net"]) != count:
        raise CheckError(f"{out} lists {len(records['net'])} clock nets of {count}")
    return records


# Lower layers and tapered segments are accepted within one gcell of a pin of the net, where the route has to come
# down to the cell pins.
def near(box, pins, reach):
    x0, y0, x1, y1 = box
    return any(x0 >= px0 - reach and y0 >= py0 - reach and x1 <= px1 + reach and y1 <= py1 + reach
               for px0, py0, px1, py1 in pins)


LABELS = {
    "bare": f"without {TRUNK_RULE}",
    "unwired": "without wires in a routed database",
    "unguided": "without route guides",
    "lower": "with routing off Metal4 and Metal5 away from pins",
    "narrow": "with segments narrower than the rule away from pins",
}


def judge_trunks(records):
    failures = []
    unchecked = []
    findings = {key: {} for key in LABELS}
    dbu = int(records["dbu"][0][0])
    minimum = {name: int(width) for name, width in records["layer"]}
    rule = {name: int(width) for name, width in records["rule"]}
    pitch = max(int(value) for value in records["gcell"][0])
    wired, guided = (int(value) for value in records["stage"][0])

    def um(value):
        return f"{value / dbu:.2f}"

    # the rule itself
    if not rule:
        failures.append(f"the database holds no non-default rule {TRUNK_RULE}")
    for name in TRUNK_LAYERS:
        needed = 2 * minimum[name]
        if name in rule:
            verdict = "PASS" if rule[name] >= needed else "FAIL"
            print(f"  {TRUNK_RULE} on {name}: {um(rule[name])} um, minimum width {um(minimum[name])} um, "
                  f"needs {um(needed)} um {verdict}")
            if verdict == "FAIL":
                failures.append(f"{TRUNK_RULE} is {um(rule[name])} um wide on {name} instead of {um(needed)} um")
        elif rule:
            failures.append(f"{TRUNK_RULE} sets no width on {name}")

    nets = {}
    for name, kind, net_rule, fanout, loads in records["net"]:
        nets[name] = {"class": kind, "rule": net_rule, "fanout": int(fanout), "loads": loads}
    trunks = sorted(name for name, net in nets.items() if net["class"] == "trunk")
    leaves = [name for name, net in nets.items() if net["class"] == "leaf"]
    print(f"  clock nets: {len(nets)}, trunk {len(trunks)}, leaf {len(leaves)}, "
          f"other {len(nets) - len(trunks) - len(leaves)}")
    if not trunks:
        failures.append("no clock trunk net found")
    mixed = sorted(name for name in leaves if "buffer:" in nets[name]["loads"])
    if mixed:
        print(f"  {len(mixed)} leaf nets drive buffers besides their registers (information), e.g. {mixed[0]}")
    crowded = sorted((net["fanout"], name) for name, net in nets.items() if net["fanout"] > FANOUT_LIMIT)
    largest = max((net["fanout"] for net in nets.values()), default=0)
    print(f"  largest clock net fanout {largest}, {len(crowded)} nets over {FANOUT_LIMIT} (information)")
    for fanout, name in crowded[-LISTED:]:
        print(f"    {name}: {fanout}")

    # assignment
    for name in trunks:
        if nets[name]["rule"] != TRUNK_RULE:
            findings["bare"][name] = ["no rule" if nets[name]["rule"] == "-" else nets[name]["rule"]]
    loads = {}
    for name in findings["bare"]:
        loads[nets[name]["loads"]] = loads.get(nets[name]["loads"], 0) + 1
    print(f"  assignment: {len(trunks) - len(findings['bare'])} of {len(trunks)} trunk nets carry {TRUNK_RULE} "
          f"{'FAIL' if findings['bare'] else 'PASS'}")
    for kinds, count in sorted(loads.items()):
        print(f"    {count} without it drive {kinds.replace(',', ', ').replace(':', ' x')}")
    extra = sorted(name for name, net in nets.items() if net["class"] != "trunk" and net["rule"] == TRUNK_RULE)
    if extra:
        print(f"  note: {len(extra)} nets that are not trunks carry {TRUNK_RULE}, e.g. {extra[0]}")

    pins = {}
    for name, *box in records["pin"]:
        pins.setdefault(name, []).append(tuple(int(value) for value in box))

    def off_layer(name, box, text):
        if not near(box, pins.get(name, []), pitch):
            findings["lower"].setdefault(name, []).append(text)

    # wires, where the database has them
    if wired:
        if not pitch:
            raise CheckError("the database has wires but no gcell grid to bound the pin access")
        shapes = {}
        for name, layer, width, *points in records["segment"]:
            shapes.setdefault(name, []).append(("segment", layer, int(width), *(int(value) for value in points)))
        for name, bottom, top, x, y in records["via"]:
            shapes.setdefault(name, []).append(("via", f"{bottom}-{top}", 0, int(x), int(y), int(x), int(y)))
        for name, layer, *box in records["patch"]:
            shapes.setdefault(name, []).append(("patch", layer, 0, *(int(value) for value in box)))
        tapered = 0
        layers = {}
        for name in trunks:
            if name not in shapes:
                findings["unwired"][name] = []
                continue
            for kind, layer, width, x0, y0, x1, y1 in shapes[name]:
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if kind == "via":
                    if any(end not in TRUNK_LAYERS for end in layer.split("-")):
                        off_layer(name, box, f"via {layer} at {um(x0)} {um(y0)}")
                    continue
                layers[layer] = layers.get(layer, 0) + 1
                if layer not in TRUNK_LAYERS:
                    off_layer(name, box, f"{kind} on {layer} at {um(x0)} {um(y0)}")
                elif kind == "segment" and width < 2 * minimum[layer]:
                    if near(box, pins.get(name, []), pitch):
                        tapered += 1
                    else:
                        findings["narrow"].setdefault(name, []).append(
                            f"{um(width)} um on {layer} at {um(x0)} {um(y0)}")
        faults = findings["unwired"] or findings["lower"] or findings["narrow"]
        print(f"  wires: {sum(layers.values())} shapes on trunk nets by layer "
              f"{', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}, "
              f"{tapered} narrow segments at pins {'FAIL' if faults else 'PASS'}")

    # global routes
    elif guided:
        if not pitch:
            raise CheckError("the database has route guides but no gcell grid")
        guides = {}
        for name, layer, *box in records["guide"]:
            guides.setdefault(name, []).append((layer, tuple(int(value) for value in box)))
        layers = {}
        for name in trunks:
            if name not in guides:
                findings["unguided"][name] = []
                continue
            for layer, box in guides[name]:
                access = layer not in TRUNK_LAYERS and near(box, pins.get(name, []), pitch)
                layers[(layer, access)] = layers.get((layer, access), 0) + 1
                if layer not in TRUNK_LAYERS:
                    off_layer(name, box, f"{layer} {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])}")
        summary = ", ".join(f"{layer}{' at pins' if access else ''} {count}"
                            for (layer, access), count in sorted(layers.items()))
        faults = findings["unguided"] or findings["lower"]
        print(f"  route guides on trunk nets: {summary} {'FAIL' if faults else 'PASS'}")
        unchecked.append("wire widths (no detailed routing; the assigned rule is what the router will follow)")
    else:
        unchecked.append("routing layers (no route guides or wires)")
        unchecked.append("wire widths (no detailed routing; the assigned rule is what the router will follow)")

    for key, offenders in findings.items():
        if offenders:
            items = [f"{name} ({'; '.join(details)})" if details else name
                     for name, details in sorted(offenders.items())]
            more = f" and {len(items) - LISTED} more" if len(items) > LISTED else ""
            failures.append(f"{len(items)} trunk nets {LABELS[key]}: {', '.join(items[:LISTED])}{more}")
    for item in unchecked:
        print(f"  NOT CHECKED: {item}")
    stage = "detailed routes" if wired else "global routes" if guided else "no routing"
    verdict = "FAIL" if failures else "PASS" if not unchecked else "PASS on what the database holds"
    print(f"trunk rule: {verdict} ({stage})")
    for failure in failures:
        print(f"  FAIL {failure}")
    return failures, nets, findings


def check_trunks(database, folder):
    started = time.monotonic()
    print(f"trunk rule: {TRUNK_RULE} on every clock trunk net, {' and '.join(TRUNK_LAYERS)} only")
    try:
        failures, _, _ = judge_trunks(measure_trunks(database, folder))
    except CheckError as error:
        print(f"trunk rule: FAIL, the check could not run: {error}")
        failures = [str(error)]
    print(f"trunk rule: {time.monotonic() - started:.0f} s")
    return failures


# self-test

CHAIN_TCL = r"""
read_liberty {@LIBRARY@}
read_db {@DATABASE@}
set load [get_pins {@PIN@}]
lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
set dbu [[ord::get_db_block] getDefUnits]
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
for {set step 1} {$step <= @CHAIN@} {incr step} {
  set buffer [insert_buffer -buffer_cell @BUFFER@ -load_pins $load -location $location \
    -buffer_name skew_selftest_buffer -net_name skew_selftest_net]
  puts "inserted [get_full_name $buffer]"
}
write_db {@OUTPUT@}
"""


# One trunk net loses the rule. Three more get a wire from the driver to the farthest load: at the rule's width, at
# the layers' own width, and with the vertical run on Metal3.
ALTER_TCL = r"""
read_db {@DATABASE@}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ndr [$block findNonDefaultRule @RULE@]

set net [$block findNet {@BARE@}]
$net setNonDefaultRule NULL

proc via_up {bottom} {
  foreach via [[[ord::get_db] getTech] getVias] {
    if {[[$via getBottomLayer] getName] eq $bottom && [$via isDefault]} {
      return $via
    }
  }
  error "no default via from $bottom"
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc route {name style} {
  upvar block block tech tech ndr ndr
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [center $iterm] x0 y0
    }
  }

  # farthest load
  set reach -1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center $iterm] x y
      if {abs($x - $x0) + abs($y - $y0) > $reach} {
        set reach [expr {abs($x - $x0) + abs($y - $y0)}]
        lassign [list $x $y] x1 y1
      }
    }
  }
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]

  # A routed database holds the trunk pass's wires, and the test wire takes their place.
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer Metal1] ROUTED
  $encoder addPoint $x0 $y0
  foreach bottom [expr {$style eq "low" ? {Metal1 Metal2} : {Metal1 Metal2 Metal3}}] {
    $encoder addTechVia [via_up $bottom]
  }
  if {$style eq "wide"} {
    $encoder newPath $metal4 ROUTED [$ndr getLayerRule $metal4]
  } elseif {$style eq "narrow"} {
    $encoder newPath $metal4 ROUTED
  } else {
    $encoder newPath [$tech findLayer Metal3] ROUTED
  }
  $encoder addPoint $x0 $y0
  $encoder addPoint $x0 $y1
  if {$style eq "low"} {
    $encoder addTechVia [via_up Metal3]
    $encoder addTechVia [via_up Metal4]
    $encoder newPath $metal5 ROUTED [$ndr getLayerRule $metal5]
    $encoder addPoint $x0 $y1
  } else {
    $encoder addTechVia [via_up Metal4]
  }
  $encoder addPoint $x1 $y1
  foreach bottom {Metal4 Metal3 Metal2 Metal1} {
    $encoder addTechVia [via_up $bottom]
  }
  $encoder end
}

route {@WIDE@} wide
route {@NARROW@} narrow
route {@LOW@} low
write_db {@OUTPUT@}
"""


def fill(template, **values):
    for key, value in values.items():
        template = template.replace(f"@{key}@", str(value))
    return template


def expect(results, condition, message):
    results.append((condition, message))
    print(f"  {'ok    ' if condition else 'WRONG '} {message}")


def selftest_skew(database, folder):
    print(f"skew self-test on {database}")
    baseline = measure_skew(database, folder / "skew_baseline")
    _, groups = judge_skew(baseline)
    judged = [key for key in ("falling", "rising") if key in groups]
    passing = [key for key in judged if groups[key].spread <= SKEW_LIMIT_NS]
    key = (passing or judged)[0]
    group = groups[key]
    target = group.latest
    altered = folder / "skew_chain.odb"
    altered.unlink(missing_ok=True)
    print(f"  inserting {SELFTEST_CHAIN} x {SELFTEST_BUFFER} before {target['pin']} ({group.label})")
    run_openroad(fill(CHAIN_TCL, LIBRARY=kit_libraries()[0], DATABASE=database, PIN=target["pin"],
                      CHAIN=SELFTEST_CHAIN, BUFFER=SELFTEST_BUFFER, OUTPUT=altered), folder, "skew_chain")
    chained = measure_skew(altered, folder / "skew_chain")
    chained_failures, chained_groups = judge_skew(chained)
    moved = chained_groups[key].latest
    results = []
    expect(results, group.spread <= SKEW_LIMIT_NS,
           f"unaltered {group.label} passes at {group.spread:.3f} ns")
    expect(results, any(failure.startswith(group.label) for failure in chained_failures),
           f"altered {group.label} fails at {chained_groups[key].spread:.3f} ns")
    expect(results, moved["pin"] == target["pin"], f"the latest pin is now {moved['pin']}")
    expect(results, moved["late"] - target["late"] > 0.2,
           f"its arrival moved from {target['late']:.3f} to {moved['late']:.3f} ns")
    return results


def selftest_trunks(database, folder):
    print(f"trunk rule self-test on {database}")
    baseline = measure_trunks(database, folder / "trunk_baseline")
    _, nets, found = judge_trunks(baseline)
    carried = sorted(name for name, net in nets.items() if net["class"] == "trunk" and net["rule"] == TRUNK_RULE)
    if len(carried) < 4:
        raise CheckError("fewer than four trunk nets carry the rule, too few to alter")
    corners = {}
    for name, *box in baseline["pin"]:
        x0, y0, x1, y1 = (int(value) for value in box)
        low_x, low_y, high_x, high_y = corners.get(name, (x0, y0, x1, y1))
        corners[name] = (min(low_x, x0), min(low_y, y0), max(high_x, x1), max(high_y, y1))
    spans = sorted(carried, key=lambda name: corners[name][0] - corners[name][2] + corners[name][1] - corners[name][3])
    wide, narrow, low = spans[:3]
    bare = next(name for name in carried if name not in (wide, narrow, low))
    altered = folder / "trunk_altered.odb"
    altered.unlink(missing_ok=True)
    print(f"  removing {TRUNK_RULE} from {bare}")
    print(f"  wiring {wide} at the rule's width, {narrow} at the minimum width and {low} on Metal3")
    run_openroad(fill(ALTER_TCL, DATABASE=database, RULE=TRUNK_RULE, BARE=bare, WIDE=wide, NARROW=narrow, LOW=low,
                      OUTPUT=altered), folder, "trunk_alter")
    changed = measure_trunks(altered, folder / "trunk_altered")
    _, _, changed_found = judge_trunks(changed)
    results = []
    expect(results, all(bare not in offenders for offenders in found.values()), f"{bare} is not reported unaltered")
    expect(results, bare in changed_found["bare"], f"{bare} is reported without the rule")
    expect(results, any("0.20 um on Metal4" in text for text in changed_found["narrow"].get(narrow, [])),
           f"{narrow} is reported with a 0.20 um segment on Metal4")
    expect(results, any("segment on Metal3" in text for text in changed_found["lower"].get(low, [])),
           f"{low} is reported with a segment on Metal3")
    expect(results, low not in changed_found["narrow"], f"{low} has no narrow segment")
    expect(results, all(wide not in changed_found[key] for key in ("lower", "narrow", "unwired")),
           f"{wide} passes on Metal4 and Metal5 at the rule's width")
    return results


# The path report must refuse a report whose capture clock path was cut off.
def selftest_paths(database, folder):
    print(f"path report self-test on {database}")
    run_folder = folder / "paths"
    run_folder.mkdir(parents=True, exist_ok=True)
    results = []
    expect(results, not report_paths(database, run_folder), "the report reads the unaltered database")
    text = (run_folder / "paths.rpt").read_text()
    cut = text.replace("clock source latency", "clock latency", 2)
    try:
        parse_paths(cut)
        refused = False
    except CheckError:
        refused = True
    expect(results, refused, "a report without the source latency lines is refused")
    return results


def spef_pin(name, names):
    instance, _, pin = name.rpartition(":")
    instance = names.get(instance, instance)
    return f"{instance}/{pin}".replace("\\", "")


def without_net(source, target, sink):
    names = {}
    section = None
    block = []
    dropped = None
    with open(source, errors="replace") as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "net"
            elif section == "names" and line.strip():
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                else:
                    section = None
            if section != "net":
                writing.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                connected = [spef_pin(fields[1], names) for fields in (text.split() for text in block)
                             if fields[0] == "*I" and fields[2] == "I"]
                if dropped is None and sink.replace("\\", "") in connected:
                    dropped = names.get(block[0].split()[1], block[0].split()[1])
                else:
                    writing.writelines(block)
                block = []
                section = None
        writing.writelines(block)
    if dropped is None:
        raise CheckError(f"{shown(source)} holds no net to {sink}")
    return dropped


def other_design(source, target):
    renamed = False
    with open(source, errors="replace") as reading, open(target, "w") as writing:
        for line in reading:
            if not renamed and line.startswith("*DESIGN "):
                line = '*DESIGN "other_block"\n'
                renamed = True
            writing.write(line)
    if not renamed:
        raise CheckError(f"{shown(source)} has no *DESIGN line")


def truncated(source, target):
    remaining = source.stat().st_size // 2
    with open(source, "rb") as reading, open(target, "wb") as writing:
        while remaining:
            chunk = reading.read(min(remaining, 1 << 24))
            writing.write(chunk)
            remaining -= len(chunk)


# The skew must be measured on a SPEF that covers the database and refused on one that is missing, cut short, of
# another design or without one clock net.
def selftest_extraction(database, spef, folder):
    print(f"extraction self-test on {database} with {shown(spef)}")
    baseline = measure_skew(database, folder / "extraction_baseline", spef)
    _, groups = judge_skew(baseline)
    if "rising" not in groups:
        raise CheckError(f"no rising-edge sink of {CORE_CLOCK} to cut from its net")
    sink = groups["rising"].latest["pin"]
    results = []
    expect(results, baseline["parasitics"] == f"sign-off extraction {shown(spef)}",
           "the unaltered extraction is read with every net annotated")

    folder.mkdir(parents=True, exist_ok=True)
    missing = folder / "missing.spef"
    missing.unlink(missing_ok=True)
    cut = folder / "truncated.spef"
    truncated(spef, cut)
    renamed = folder / "other_design.spef"
    other_design(spef, renamed)
    stripped = folder / "without_clock_net.spef"
    net = without_net(spef, stripped, sink)
    print(f"  {cut.name} holds the first half of the file, {renamed.name} names the design other_block, "
          f"{stripped.name} leaves out {net} to {sink}")
    cases = (
        (missing, "no SPEF", "a missing SPEF"),
        (cut, cut.name, "a truncated SPEF"),
        (renamed, '"other_block", not of', "the SPEF of another design"),
        (stripped, "clock nets without parasitics: 1,", f"a SPEF without {net}"),
    )
    for path, reason, label in cases:
        failures = check_skew(database, folder / f"extraction_{path.stem}", path)
        expect(results, any(reason in failure for failure in failures), f"{label} fails the skew check")
    for path in (cut, renamed, stripped):
        path.unlink()
    return results


def selftest(cts_database, routed_database, folder, extraction=None):
    started = time.monotonic()
    results = []
    results += selftest_paths(cts_database, folder)
    tests = [("skew", selftest_skew, (cts_database,)), ("trunk", selftest_trunks, (routed_database,))]
    if extraction:
        tests.append(("extraction", selftest_extraction, extraction))
    else:
        print("extraction self-test: not run, no --spef given")
    for name, test, inputs in tests:
        try:
            results += test(*inputs, folder)
        except CheckError as error:
            print(f"  WRONG  the {name} self-test could not run: {error}")
            results.append((False, str(error)))
    wrong = [message for condition, message in results if not condition]
    print(f"self-test: {'PASS' if not wrong else 'FAIL'} ({len(results) - len(wrong)} of {len(results)}), "
          f"{time.monotonic() - started:.0f} s")
    return wrong


def main():
    parser = argparse.ArgumentParser(description="clock tree skew and trunk-rule checks on a database after the tree")
    parser.add_argument("--odb", type=Path, default=RESULTS / "4_cts.odb")
    parser.add_argument("--routed-odb", type=Path, default=RESULTS / "5_1_grt.odb",
                        help="globally routed database for the trunk self-test")
    parser.add_argument("--spef", type=Path,
                        help="sign-off extraction of the database, read in place of the estimated parasitics")
    parser.add_argument("--extracted-odb", type=Path,
                        help="database that --spef was extracted from, for the extraction self-test")
    parser.add_argument("--check", choices=("skew", "trunk", "paths", "both"), default="both")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    database = ROOT / args.odb
    folder = ROOT / args.out
    run_folder = folder / database.stem
    spef = ROOT / args.spef if args.spef else None
    if args.selftest:
        routed = ROOT / args.routed_odb
        extracted = ROOT / args.extracted_odb if args.extracted_odb else None
        if spef and not extracted:
            print("self-test: FAIL, --spef needs --extracted-odb, the database it was extracted from")
            return 1
        for path in (database, routed) + ((extracted, spef) if spef else ()):
            if not path.is_file():
                print(f"self-test: FAIL, no file {path}")
                return 1
        return 1 if selftest(database, routed, folder / "selftest", (extracted, spef) if spef else None) else 0

    if not database.is_file():
        print(f"FAIL no database {database}")
        return 1
    print(f"database {database}")
    failures = []
    if args.check in ("skew", "both"):
        failures += check_skew(database, run_folder, spef)
    if args.check in ("trunk", "both"):
        failures += check_trunks(database, run_folder)
    if args.check == "paths":
        failures += report_paths(database, run_folder, spef)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
