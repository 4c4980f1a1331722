#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "max", "setup"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "min", "hold"),
}

TIMER = r"""
foreach library $libraries {
  read_liberty $library
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design tropea_sam

read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/sdc/tropea_sam.sdc

set handle [open $endpoints_file]
set out [open $result_file w]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] end start
  set end_pin [get_pins -quiet $end]
  set start_pin [get_pins -quiet $start]
  if {[llength $end_pin] != 1 || [llength $start_pin] != 1} {
    puts $out "missing\t$end\t$start"
    continue
  }

  # Same start and end as sign-off, then the endpoint's worst over every start
  # A new search frees the paths of the one before, so each is read at once.
  set same [find_timing_paths -through $start_pin -to $end_pin -path_delay $side]
  if {[llength $same] == 0} {
    puts $out "untimed\t$end\t$start"
    continue
  }
  set same_slack [get_property [lindex $same 0] slack]
  set worst [lindex [find_timing_paths -to $end_pin -path_delay $side] 0]
  puts $out [join [list found $end $start $same_slack [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]]] \t]
}
close $out
"""


def fail(message):
    sys.exit(f"CORRELATION FAIL: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def flat_inputs(flat_dir, corner):
    """Files and instances the flat run read, which must not have changed since."""
    text = read_text(os.path.join(flat_dir, f"flat_{corner}.rpt"))
    reads = re.findall(r"^read (\S+) \((\d{4}-\d\d-\d\d \d\d:\d\d)\)$", text, re.M)
    instances = re.search(r"^partition instances: (.+)$", text, re.M)
    if len(reads) != 4 or not instances:
        fail(f"flat_{corner}.rpt does not list four inputs and the partition instances")
    for path, stamp in reads:
        if not os.path.isfile(path):
            fail(f"missing {path}, read by the flat run")
        if time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))) != stamp:
            fail(f"{path} changed after the flat run ({stamp})")
    names = ("partition_netlist", "partition_spef", "top_netlist", "top_spef")
    return dict(zip(names, [path for path, _ in reads])), instances.group(1).split()


def signoff_ends(signoff_dir, corner, instances, count):
    """Worst top-internal endpoints of sign-off, and the clock period."""
    full, _, side, check = CORNERS[corner]
    text = read_text(os.path.join(signoff_dir, "timing", "func", full, "sta.tsv"))
    rows = [line.split("\t") for line in text.splitlines()]
    if not rows or rows[-1] != ["end"]:
        fail(f"sign-off {full} sta.tsv is unfinished")
    period = [row[row.index("-period") + 1] for row in rows
              if row[:2] == ["sdc", "create_clock"] and row[3] == "clk"]
    if len(period) != 1:
        fail(f"no period of clk in sign-off {full} sta.tsv")

    # A pin without a slash is a port, and nothing passes through the partition's Liberty view
    own = lambda pin: "/" in pin and pin.split("/")[0] not in instances
    ends = []
    for row in rows:
        if row[0] != "slack":
            continue
        if len(row) != 7:
            fail(f"unparsed sign-off line: {' '.join(row)}")
        if row[1:4] == [side, check, "0"] and own(row[5]) and own(row[6]):
            ends.append((float(row[4]), row[5], row[6]))
    if not ends:
        fail(f"no top-internal {check} endpoint in sign-off {full}")
    return sorted(ends)[:count], float(period[0])


def libraries(corner, makefile):
    text = read_text(makefile).replace("\\\n", " ")
    macros = set()
    for name in ("PARTITION_MACROS", "TOP_MACROS"):
        found = re.search(rf"^{name}\s*=\s*(.+)$", text, re.M)
        if not found:
            fail(f"no {name} in {makefile}")
        macros.update(found.group(1).split())
    cell_corner, sram_corner = CORNERS[corner][:2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    paths = [os.path.join(platform, f"sg13g2_stdcell_{cell_corner}.lib")]
    paths += [os.path.join(sram, f"{macro}_{sram_corner}.lib") for macro in sorted(macros)]
    for path in paths:
        read_text(path)
    return paths


def flat_slacks(corner, ends, inputs, instances, work, threads):
    side = CORNERS[corner][2]
    endpoints_file = os.path.join(work, f"ends_{corner}.tsv")
    result_file = os.path.join(work, f"flat_{corner}.tsv")
    script = os.path.join(work, f"flat_{corner}.tcl")
    with open(endpoints_file, "w") as handle:
        handle.writelines(f"{end}\t{start}\n" for _, end, start in ends)
    with open(script, "w") as handle:
        handle.write(f"set libraries {{{' '.join(libraries(corner, 'Makefile'))}}}\n")
        for name, path in inputs.items():
            handle.write(f"set {name} {path}\n")
        handle.write(f"set instances {{{' '.join(instances)}}}\nset side {side}\n")
        handle.write(f"set endpoints_file {endpoints_file}\nset result_file {result_file}\n")
        handle.write(TIMER)
    if os.path.exists(result_file):
        os.remove(result_file)

    log = os.path.join(work, f"flat_{corner}.log")
    with open(log, "w") as handle:
        run = subprocess.run(["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit", script],
                             stdout=handle, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(result_file):
        fail(f"sta stopped at the {corner} corner, see {log}")

    found = {}
    for line in read_text(result_file).splitlines():
        fields = line.split("\t")
        if fields[0] != "found":
            fail(f"{fields[0]} in the flat run at {corner}: {fields[2]} -> {fields[1]}")
        found[fields[1]] = (float(fields[3]), float(fields[4]), fields[5])
    if len(found) != len(ends):
        fail(f"{len(ends)} endpoints asked for at {corner}, {len(found)} timed")
    return found


def main():
    parser = argparse.ArgumentParser(description="Top-internal slack of the flat run against the top's sign-off")
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--work", default="build/corr")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--fraction", type=float, default=0.02, help="allowed difference, share of the clk period")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    over = False
    for corner, (full, _, _, check) in CORNERS.items():
        inputs, instances = flat_inputs(args.flat_dir, corner)
        ends, period = signoff_ends(args.signoff_dir, corner, instances, args.count)
        limit = args.fraction * period
        flat = flat_slacks(corner, ends, inputs, instances, args.work, args.threads)

        print(f"{corner} {check} ({full}), limit {limit:.3f} ns")
        print("endpoint\tstartpoint\tsignoff_ns\tflat_ns\tdifference_ns\tflat_worst_start")
        differences = []
        for slack, end, start in ends:
            same, worst, worst_start = flat[end]
            differences.append(same - slack)
            other = "" if worst_start == start else f"{worst_start} ({worst:.6f})"
            print(f"{end}\t{start}\t{slack:.6f}\t{same:.6f}\t{same - slack:+.6f}\t{other}")
        largest = max(abs(value) for value in differences)
        mean = sum(abs(value) for value in differences) / len(differences)
        status = "FAIL" if largest > limit else "PASS"
        over |= largest > limit
        print(f"CORRELATION {status} {corner}: {len(ends)} endpoints, mean |difference| {mean:.6f} ns, "
              f"max {largest:.6f} ns, limit {limit:.3f} ns\n")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
