#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/asap7/basilisk_prs/base"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb"]
PARASITICS = PROJECT / "build/signoff/basilisk_prs/parasitics"
SDC = PROJECT / "constraints/basilisk_prs.sdc"
CORNERS = ["SS", "FF", "TT"]
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
MACRO_LIBRARIES = ["fakeram_256x128.lib", "fakeram7_256x32.lib"]
# Port prefixes and the clocks of their registers. The scan ports are timed
# in func mode too, and the sign-off counts their registers as port
# registers (run r08: the last flop of chain 5, behind a clock gate of
# u_decomp, was 93 ps from the mean at SS); chain 15 is on pclk.
INTERFACES = {"bp_": {"clk"}, "tl_": {"clk"}, "m_axi_": {"clk"}, "apb_": {"pclk"}, "scan_": {"clk", "pclk"}}
SESSION_SECONDS = 1800

# Registers on port paths must sit within 5% of the period or 30 ps of the
# clock's mean arrival, whichever is looser, at every corner.
PORT_SHARE = 0.05
PORT_FLOOR_PS = 30.0

# A session prints these lines and nothing else on stdout.
SESSION_TCL = r"""
foreach library $libraries { read_liberty $library }
read_db $database
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  source $rc_script
  estimate_parasitics -placement
}
# Drivers whose nets the parasitics leave out, whole or in part (run r09:
# the sign-off's SPEF names nets with plain slashes, which 6_final.odb
# escapes, so over a thousand clock nets were timed without wires). A driver
# with no load, such as the tree builder's dummy loads, has nothing to time:
# it is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counts [dict create whole 0 idle 0 partial 0]
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$line ne "" && $section ne ""} {
    # A port's net carries the port's name.
    # A driver that is found but has no net drives nothing; one that is not
    # found counts as loaded.
    set net ""
    set loads -1
    set pin [get_pins -quiet $line]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      set loads 0
    } elseif {[llength [get_ports -quiet $line]] == 1} {
      set net [get_nets -quiet $line]
      set loads 0
    }
    if {[llength $net] == 1 && $net ne "NULL"} {
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input"} { incr loads }
      }
      set port [get_ports -quiet [get_name $net]]
      if {[llength $port] == 1 && [get_property $port direction] eq "output"} { incr loads }
    }
    if {$section eq "whole" && $loads == 0} {
      dict incr counts idle
    } else {
      dict incr counts $section
      puts "UNANNOTATED_DRIVER $section $line"
    }
  }
}
puts "UNANNOTATED [dict get $counts whole] [dict get $counts partial] [dict get $counts idle]"
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

puts "SESSION $corner [expr {$spef ne "" ? "extracted" : "estimated"}]"
foreach clock [all_clocks] {
  puts "CLOCK [get_name $clock] [get_property $clock period]"
}

# Macros and clock gates are no sinks of the tree
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  foreach clock [get_property $pin clocks] {
    puts "REG $name [get_name $clock] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
}

foreach prefix $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
  set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
  if {[llength $inputs]} {
    foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [$end pin]
      if {![$pin is_top_level_port]} {
        puts "PORT $prefix [get_full_name [get_cells -of_objects $pin]]"
      }
    }
  }
  # Every register that starts a path to an output, not only the worst
  # start of each output (run r08: the sign-off counted a u_decomp register
  # that the worst paths left out).
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        puts "PORT $prefix [get_full_name [get_cells -of_objects $pin]]"
      }
    }
  }
}

# Standard cells without taps, fill and decap, then taps and macros
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match -nocase *DECAP* [$master getName]]
            || [string match -nocase *FILL* [$master getName]]} {
    continue
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "AREA %.3f %.3f %.3f %.3f" [expr {$cells / $dbu2}] [expr {$taps / $dbu2}] [expr {$macros / $dbu2}] \
        [expr {[$core dx] * double([$core dy]) / $dbu2}]]
puts "END"
"""


def stop(message):
    print(f"check_clock: {message}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="database (default: the latest stage after the clock tree)")
parser.add_argument("--parasitics", default=str(PARASITICS), help="folder of CORNER.spef files")
parser.add_argument("--build", default=str(PROJECT / "build/s1/clock"))
parser.add_argument("--reports", help="judge the session reports in this folder instead of running sessions")
args = parser.parse_args()

build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)


# SESSIONS
def prepare():
    if shutil.which("openroad") is None:
        stop("openroad not found")
    if "FLOW_HOME" not in os.environ:
        stop("FLOW_HOME is not set")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    parasitics = Path(args.parasitics).resolve()
    spefs = {corner: parasitics / f"{corner}.spef" for corner in CORNERS}
    present = [corner for corner, path in spefs.items() if path.is_file()]
    if args.odb:
        database = Path(args.odb).resolve()
    elif present:
        # The sign-off's parasitics come with the copy of the final database
        # that they were extracted from, whose names they use.
        database = parasitics.parent / "layout/final.odb"
    else:
        found = [RESULTS / stage for stage in STAGES if (RESULTS / stage).is_file()]
        if not found:
            stop(f"no database with a clock tree in {RESULTS}")
        database = found[0]
    if not database.is_file():
        stop(f"{database} not found")
    if not SDC.is_file():
        stop(f"{SDC} not found")
    rc_script = kit / "setRC.tcl"

    if present and len(present) != len(CORNERS):
        stop(f"{parasitics} has SPEF for {', '.join(present)} only")
    for corner in present:
        if spefs[corner].stat().st_mtime < database.stat().st_mtime:
            stop(f"{spefs[corner]} is older than {database}")
    if not present:
        print(f"check_clock: no SPEF in {parasitics}, parasitics are estimated from placement")
        if not rc_script.is_file():
            stop(f"{rc_script} not found")

    # OpenSTA passes no edge through an ICG whose enable is held high, because
    # of the 'when' on its clock arcs, so copies of the sequential libraries
    # are read without it.
    library_dir = kit / "lib/NLDM"
    copies = build / "lib"
    copies.mkdir(exist_ok=True)
    sessions = {}
    for corner in CORNERS:
        libraries = []
        for group in LIBRARY_GROUPS:
            for flavour in FLAVOURS:
                found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
                if not found:
                    stop(f"no {group} {flavour} {corner} Liberty in {library_dir}")
                library = found[0]
                if group == "SEQ":
                    copy = copies / library.name.removesuffix(".gz")
                    opener = gzip.open if library.suffix == ".gz" else open
                    with opener(library, "rt") as stream:
                        text = re.sub(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', "", stream.read(), flags=re.M)
                    copy.write_text(text)
                    library = copy
                libraries.append(library)
        for name in MACRO_LIBRARIES:
            if not (library_dir / name).is_file():
                stop(f"{library_dir / name} not found")
            libraries.append(library_dir / name)
        script = build / f"session_{corner}.tcl"
        header = [f"set corner {corner}",
                  f"set database {{{database}}}",
                  f"set spef {{{spefs[corner] if present else ''}}}",
                  f"set rc_script {{{rc_script}}}",
                  f"set sdc {{{SDC}}}",
                  f"set interfaces {{{' '.join(INTERFACES)}}}",
                  "set libraries [list " + " ".join(f"{{{path}}}" for path in libraries) + "]"]
        script.write_text("\n".join(header) + SESSION_TCL)
        sessions[corner] = script
    print(f"check_clock: {database}")
    return sessions


def run(corner, script):
    report = build / f"{corner}.report"
    log = build / f"{corner}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                capture_output=True, text=True, timeout=SESSION_SECONDS, cwd=build)
    except subprocess.TimeoutExpired:
        return f"{corner}: the session ran past {SESSION_SECONDS} s"
    log.write_text(result.stdout + result.stderr)
    report.write_text("".join(line + "\n" for line in result.stdout.splitlines()
                              if re.match(r"(SESSION|CLOCK|REG|PORT|AREA|UNANNOTATED|END)\b", line)))
    if result.returncode != 0:
        return f"{corner}: openroad exited with {result.returncode}, see {log}"
    return None


if args.reports:
    reports = Path(args.reports)
else:
    sessions = prepare()
    with ThreadPoolExecutor(max_workers=len(sessions)) as pool:
        errors = [error for error in pool.map(lambda item: run(*item), sessions.items()) if error]
    for error in errors:
        print(f"check_clock: {error}")
    if errors:
        sys.exit(2)
    reports = build

# REPORT PARSE
failures = []
area = None
tables = {}
for corner in CORNERS:
    path = reports / f"{corner}.report"
    if not path.is_file():
        stop(f"{path} not found")
    clocks = {}
    registers = {}
    ports = {prefix: set() for prefix in INTERFACES}
    kind = None
    ended = False
    unannotated = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "SESSION" and len(fields) == 3 and fields[1] == corner:
                kind = fields[2]
            elif fields[0] == "CLOCK" and len(fields) == 3:
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "REG" and len(fields) == 5:
                early, late = float(fields[3]), float(fields[4])
                registers.setdefault(fields[2], {})[fields[1]] = (early + late) / 2
            elif fields[0] == "PORT" and len(fields) == 3 and fields[1] in ports:
                ports[fields[1]].add(fields[2])
            elif fields[0] == "AREA" and len(fields) == 5:
                area = [float(value) for value in fields[1:]]
            elif fields[0] == "UNANNOTATED" and len(fields) == 4:
                unannotated = [int(value) for value in fields[1:]]
            elif fields[0] == "END" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            stop(f"{path}:{number}: unparsed line: {line}")
    if kind is None or not ended or unannotated is None:
        stop(f"{path} is incomplete")
    if unannotated[0] or unannotated[1]:
        failures.append(f"{corner}: {unannotated[0]} drivers of loaded nets without parasitics and "
                        f"{unannotated[1]} with part of them")
    print(f"check_clock: {corner} parasitics: {unannotated[0]} loaded and {unannotated[2]} unloaded drivers "
          f"without, {unannotated[1]} with part")
    tables[corner] = (kind, clocks, registers, ports)
if area is None:
    stop("no area in the reports")

# FIGURES
print(f"{'corner':6} {'clock':5} {'registers':10} {'count':>6} {'mean ps':>8} {'min ps':>8} {'max ps':>8} "
      f"{'skew ps':>8} {'offset ps':>9} {'limit ps':>8}")
for corner, (kind, clocks, registers, ports) in tables.items():
    for clock in sorted(set().union(*INTERFACES.values())):
        if clock not in clocks or not registers.get(clock):
            failures.append(f"{corner}: no registers on {clock}")
            continue
        arrivals = registers[clock]
        mean = statistics.fmean(arrivals.values())
        limit = max(PORT_SHARE * clocks[clock], PORT_FLOOR_PS)
        groups = [("all", arrivals)]
        for prefix, port_clocks in INTERFACES.items():
            if clock not in port_clocks:
                continue
            found = {name: arrivals[name] for name in ports[prefix] if name in arrivals}
            if not found:
                failures.append(f"{corner}: no {prefix}* port registers on {clock}")
                continue
            groups.append((f"{prefix}*", found))
        for label, group in groups:
            values = list(group.values())
            offset = max(abs(value - mean) for value in values)
            judged = label != "all"
            over = judged and offset > limit
            if over:
                failures.append(f"{corner}: {label} registers up to {offset:.1f} ps from the {clock} mean, "
                                f"limit {limit:.1f} ps")
            print(f"{corner:6} {clock:5} {label:10} {len(values):6d} {statistics.fmean(values):8.1f} "
                  f"{min(values):8.1f} {max(values):8.1f} {max(values) - min(values):8.1f} "
                  f"{offset:9.1f} {(f'{limit:.1f}' if judged else '-'):>8}{'  OVER' if over else ''}")
    if kind != "extracted":
        print(f"{corner}: parasitics estimated from placement, not extracted")

cells, taps, macros, core = area
print(f"area: standard cells {cells:.1f} um2, taps {taps:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2")
print(f"utilization: {100 * (cells + macros) / core:.2f}% (standard cells and macros over core), "
      f"{100 * (cells + taps + macros) / core:.2f}% with taps")

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"CLOCK FAIL: {len(failures)} problems")
    sys.exit(1)
print("CLOCK PASS")
