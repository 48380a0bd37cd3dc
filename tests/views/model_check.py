#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402

MODES = ["func", "shift", "bist", "capture"]
CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"max": "setup", "min": "hold"}

# the resets are bounded with -ignore_clock_latency, which no timing arc can carry: their
# check arcs count from the clock pin and read optimistic by the tile's clock insertion
UNMODELLED = {"rst_n", "ring_rst_n"}


# a port's slack from the views less its slack at flat sign-off, in ps. A view must never be
# optimistic for hold. With each budget moved by the arrival of sign-off's own reference register,
# every port of runs 19 and 20 agreed within 0.1 ps in every mode and corner; the bounds keep five
# times that, well inside the 2 ps by which a view is refused as broken
HOLD_BETTER_PS = 0.5
HOLD_WORSE_PS = 0.5
SETUP_PS = 0.5


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as stream:
        return stream.read()


def write_text(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def run_sta(script, log, timeout):
    try:
        with open(log, "w") as stream:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        raise CheckError("sta is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} timed out after {timeout} s")
    text = read_text(log)
    if code != 0 or "model_check: session done" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        raise CheckError(f"{os.path.basename(script)} failed (exit {code}, {log}) {errors[:1]}")
    return text


# worst flat slack of every port in sign-off's path table, in ps. A path whose start or end
# has no hierarchy divider begins or ends at a port
def signoff_slacks(path):
    slacks = {}
    rows = 0
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise CheckError(f"{path}: unparsed slack row: {line}")
        _, side, _, _, slack, end, start = fields
        try:
            value = float(slack) * 1000.0
        except ValueError:
            raise CheckError(f"{path}: unparsed slack row: {line}")
        for port in (start, end):
            if "/" in port:
                continue
            rows += 1
            slacks[(port, side)] = min(slacks.get((port, side), value), value)
    if rows == 0:
        raise CheckError(f"{path}: no port paths")
    return slacks


# one-bit and bus ports of a Liberty view, for the wrapper netlist
def view_ports(path):
    text = read_text(path)
    ranges = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = {}
    for name, direction in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        ports[re.sub(r"\[\d+\]$", "", name)] = direction
    if not ports:
        raise CheckError(f"{path}: no pins")
    return ports, ranges


# the early view differs from the view in its output arcs alone
def pin_blocks(text):
    starts = [(match.group(1), match.start()) for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    blocks = {}
    for index, (pin, start) in enumerate(starts):
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        blocks[pin] = text[start:end]
    return blocks


def pins_apart(late_text, early_text):
    late = pin_blocks(late_text)
    early = pin_blocks(early_text)
    apart = []
    for pin in sorted(set(late) | set(early)):
        first, second = late.get(pin, ""), early.get(pin, "")
        output = "direction : output" in first or "direction : output" in second
        if (output and (first == "") != (second == "")) or (not output and first != second):
            apart.append((pin, first, second))
    return apart


def write_wrapper(path, ports, ranges):
    names = sorted(ports)
    lines = [f"module tile_model ({', '.join(names)});"]
    for name in names:
        bits = f"[{ranges[name][0]}:{ranges[name][1]}] " if name in ranges else ""
        lines.append(f"  {ports[name]} {bits}{name};")
    lines.append("  spmv_tile tile (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    write_text(path, "\n".join(lines) + "\n")


# constraints
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
PORT_DELAY = re.compile(r"^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) "
                        r"-add_delay(?: -reference_pin \[get_pins \{([^}]+)\}\])? (\[get_ports \{[^}]+\}\])$")


def constraint_parts(sdc_text):
    clocks = dict((name, port) for name, port in
                  re.findall(r"^create_clock -name (\w+) -period \S+ \[get_ports \{(\w+)\}\]", sdc_text, re.M))
    if not clocks:
        raise CheckError("the constraints create no clock on a port")
    rest = []
    delays = []
    for line in sdc_text.splitlines():
        if line.startswith("set_input_delay") or line.startswith("set_output_delay"):
            match = PORT_DELAY.match(line)
            if not match or match.group(3) not in clocks:
                raise CheckError(f"unparsed port delay: {line}")
            delays.append(match.groups())
        elif REFERENCE.search(line):
            raise CheckError(f"reference pin outside a port delay: {line}")
        elif not line.startswith("current_design"):
            rest.append(line)
    return clocks, "\n".join(rest) + "\n", delays


# the register that each port budget counts from in sign-off's own session of the mode and corner,
# from the constraints as sign-off resolved them. Sign-off picks the register nearest the mean
# arrival in each corner's session, and the hand-off SDC file names one register for both corners;
# the early arrivals of two such registers differed by 1.86 ps at FF in shift on the eight-row
# tile, so the budgets are moved by the arrival of sign-off's register, not the file's
def signoff_references(path, delays):
    found = {}
    for line in read_text(path).splitlines():
        if not (line.startswith("set_input_delay") or line.startswith("set_output_delay")):
            continue
        match = PORT_DELAY.match(line)
        if not match:
            raise CheckError(f"{path}: unparsed port delay: {line}")
        kind, _, clock, side, reference, ports = match.groups()
        found[(kind, clock, side, ports)] = reference
    references = {}
    for kind, _, clock, side, reference, ports in delays:
        if not reference:
            continue
        key = (kind, clock, side, ports)
        if not found.get(key):
            raise CheckError(f"{path}: no {kind} delay {side} on {clock} with a reference register for {ports}")
        references[key] = found[key]
    return references


def without(sdc_text, command):
    return "\n".join(line for line in sdc_text.splitlines() if not line.startswith(command)) + "\n"


def early_late_derates(sdc_text):
    early = re.search(r"^set_timing_derate -early ([0-9.]+)$", sdc_text, re.M)
    late = re.search(r"^set_timing_derate -late ([0-9.]+)$", sdc_text, re.M)
    if not early or not late:
        raise CheckError("the constraints hold no design-wide early and late derate")
    return early.group(1), late.group(1)


ARRIVAL_PROC = r"""
proc clock_arrival {pin side} {
  sta::worst_slack_cmd max
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop\)} [$path tag]]} { lappend found [expr {[$path arrival] * 1e12}] }
    }
    $paths finish
  }
  if {![llength $found]} { error "no propagated clock arrival at [get_full_name $pin]" }
  return [tcl::mathfunc::$side {*}$found]
}

proc port_slacks {label inputs outputs} {
  foreach side {max min} {
    foreach end [find_timing_paths -from $inputs -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      puts "slack $label $side [get_full_name [get_property $end startpoint]] [get_property $end slack]"
    }
    foreach end [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      puts "slack $label $side [get_full_name [get_property $end endpoint]] [get_property $end slack]"
    }
  }
}
"""


def parse_slacks(text, label):
    slacks = {}
    for side, port, value in re.findall(rf"^slack {label} (max|min) (\S+) (\S+)$", text, re.M):
        try:
            number = float(value)
        except ValueError:
            raise CheckError(f"unparsed slack {value} of {port}")
        slacks[(port, side)] = min(slacks.get((port, side), number), number)
    return slacks


def flat_script(libraries, netlist, spef, sdc):
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {netlist}", "link_design spmv_tile", f"read_spef {spef}", f"read_sdc {sdc}",
              "sta::set_analysis_type_cmd on_chip_variation", ARRIVAL_PROC]
    return lines


# the flat tile with the driving cells and without the derates: the port slacks
def flat_with_drivers(work, libraries, netlist, spef, sdc_text, timeout):
    sdc = os.path.join(work, "flat_nominal.sdc")
    write_text(sdc, without(sdc_text, "set_timing_derate"))
    script = os.path.join(work, "flat_nominal.tcl")
    lines = flat_script(libraries, netlist, spef, sdc)
    lines += ["port_slacks flat [all_inputs -no_clocks] [all_outputs]",
              'puts "model_check: session done"']
    write_text(script, "\n".join(lines) + "\n")
    text = run_sta(script, os.path.join(work, "flat_nominal.log"), timeout)
    return parse_slacks(text, "flat")


# the clock arrival at each reference register of the budgets, the file's and sign-off's, on the
# flat tile with the mode's constraints as sign-off reads them, with and without the derates
def flat_references(work, libraries, netlist, spef, sdc_text, signoff_registers, timeout):
    _, _, delays = constraint_parts(sdc_text)
    sdc = os.path.join(work, "flat_references.sdc")
    write_text(sdc, sdc_text)
    references = sorted({delay[4] for delay in delays if delay[4]} | set(signoff_registers))
    script = os.path.join(work, "flat_references.tcl")
    lines = flat_script(libraries, netlist, spef, sdc)
    for label in ("derated", "nominal"):
        if label == "nominal":
            lines.append("unset_timing_derate")
        for pin in references:
            lines.append(f"set name {{{pin}}}")
            for side in ("min", "max"):
                lines.append(f'puts "reference {label} {side} [clock_arrival [get_pins $name] {side}] $name"')
    lines.append('puts "model_check: session done"')
    write_text(script, "\n".join(lines) + "\n")
    text = run_sta(script, os.path.join(work, "flat_references.log"), timeout)
    arrivals = {"derated": {}, "nominal": {}}
    for label, side, value, pin in re.findall(r"^reference (derated|nominal) (min|max) (\S+) (.+)$", text, re.M):
        arrivals[label].setdefault(pin, {})[side] = float(value)
    for label, found in arrivals.items():
        missing = [pin for pin in references if len(found.get(pin, {})) != 2]
        if missing:
            raise CheckError(f"no {label} clock arrival at {missing[:2]}")
    return arrivals


# the view in a wrapper with the mode's constraints. A port budget counts from a register
# inside the tile, which the view does not hold: the budget is moved to the clock edge at the
# source by the arrival of the register that sign-off counted it from, at flat sign-off, driving
# cell included, which the chip's own clock reaches through the view's clock pin
def model_session(work, name, libraries, views, wrapper, sdc_text, references, arrivals, labels, timeout):
    _, rest, delays = constraint_parts(sdc_text)
    sdc = os.path.join(work, name + ".sdc")
    write_text(sdc, rest)
    script = os.path.join(work, name + ".tcl")
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_liberty {option} {view}" for option, view in views]
    lines += [f"read_verilog {wrapper}", "link_design tile_model", f"read_sdc {sdc}",
              "sta::set_analysis_type_cmd on_chip_variation", ARRIVAL_PROC]
    for kind, value, clock, side, reference, ports in delays:
        if reference:
            offset = arrivals[references[(kind, clock, side, ports)]][side[1:]]
            value = f"{float(value) + (offset if kind == 'input' else -offset):.4f}"
        lines.append(f"set_{kind}_delay {value} -clock [get_clocks {{{clock}}}] {side} -add_delay {ports}")
    inputs = "[all_inputs -no_clocks]"
    for label, tile_derates in labels:
        for edge, factor in tile_derates:
            lines.append(f"set_timing_derate -cell_delay -{edge} {factor} [get_lib_cells */spmv_tile]")
        lines.append(f"port_slacks {label} {inputs} [all_outputs]")
    lines.append('puts "model_check: session done"')
    write_text(script, "\n".join(lines) + "\n")
    text = run_sta(script, os.path.join(work, name + ".log"), timeout)
    return {label: parse_slacks(text, label) for label, _ in labels}


def compare(tested, flat):
    differences = {}
    unmatched = []
    for key in sorted(set(tested) | set(flat)):
        if key[0] in UNMODELLED:
            continue
        if key not in tested or key not in flat:
            unmatched.append(key)
            continue
        differences[key] = tested[key] - flat[key]
    return differences, unmatched


def check_of(port, side, directions):
    return ("input " if directions.get(port) == "input" else "output ") + CHECKS[side]


def worst_by_check(differences, directions):
    worst = {}
    for (port, side), difference in differences.items():
        check = check_of(port, side, directions)
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port)
    return worst


# lowest and highest difference of each check, with their ports
def extremes(differences, directions):
    found = {}
    for (port, side), difference in differences.items():
        check = check_of(port, side, directions)
        low, low_port, high, high_port = found.get(check, (difference, port, difference, port))
        if difference < low:
            low, low_port = difference, port
        if difference > high:
            high, high_port = difference, port
        found[check] = (low, low_port, high, high_port)
    return found


def beyond_bounds(side, difference):
    if side == "min" and difference > HOLD_BETTER_PS:
        return f"optimistic by more than {HOLD_BETTER_PS:.1f} ps"
    if side == "min" and difference < -HOLD_WORSE_PS:
        return f"pessimistic by more than {HOLD_WORSE_PS:.1f} ps"
    if side == "max" and abs(difference) > SETUP_PS:
        return f"off by more than {SETUP_PS:.1f} ps"
    return None


def check_corner(arguments, mode, corner, failures):
    name = f"{mode} {corner}"
    work = os.path.join(arguments.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    before = len(check_views.failures)
    libraries = check_views.standard_libraries(corner)
    if len(check_views.failures) > before:
        raise CheckError(f"{name}: standard cell Liberty missing")
    sdc_text = read_text(os.path.join(arguments.views, f"spmv_tile.{mode}.sdc"))
    late = os.path.join(arguments.views, f"spmv_tile.{mode}.{corner}.lib")
    early = os.path.join(arguments.views, f"spmv_tile.{mode}.{corner}.early.lib")
    views = [("-max", late), ("-min", early)]
    for _, view in views:
        read_text(view)
    ports, ranges = view_ports(late)
    for pin, _, _ in pins_apart(read_text(late), read_text(early)):
        failures.append(f"model {name}: {pin} differs between the view and the early view")
    directions = dict(re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', read_text(late), re.M))
    wrapper = os.path.join(work, "tile_model.v")
    write_wrapper(wrapper, ports, ranges)
    spef = os.path.join(arguments.signoff, "parasitics", f"{CORNERS[corner]}.spef")
    read_text(spef)
    signoff = signoff_slacks(os.path.join(arguments.signoff, "timing", mode, CORNERS[corner], "sta.tsv"))

    _, _, delays = constraint_parts(sdc_text)
    references = signoff_references(
        os.path.join(arguments.signoff, "timing", mode, CORNERS[corner], "effective.sdc"), delays)
    early_factor, late_factor = early_late_derates(sdc_text)
    flat_nominal = flat_with_drivers(work, libraries, arguments.netlist, spef, sdc_text, arguments.timeout)
    arrivals = flat_references(work, libraries, arguments.netlist, spef, sdc_text, set(references.values()),
                               arguments.timeout)
    unity = [("early", "1.0"), ("late", "1.0")]
    main = model_session(work, "model", libraries, views, wrapper, sdc_text, references, arrivals["derated"],
                         [("model", unity), ("rederated", [("early", early_factor), ("late", late_factor)])],
                         arguments.timeout)
    nominal = model_session(work, "model_nominal", libraries, views, wrapper, without(sdc_text, "set_timing_derate"),
                            references, arrivals["nominal"], [("nominal", [])], arguments.timeout)["nominal"]

    result = {"mode": mode, "corner": corner}
    # the file's register against sign-off's, for each clock and side: what the budgets would be
    # off by if they were moved by the file's register
    result["registers"] = sorted({(key[1], key[2][1:], reference, references[key],
                                   arrivals["derated"][reference][key[2][1:]] -
                                   arrivals["derated"][references[key]][key[2][1:]])
                                  for kind, _, clock, side, reference, ports in delays if reference
                                  for key in [(kind, clock, side, ports)]})
    differences, unmatched = compare(main["model"], signoff)
    for port, side in unmatched:
        where = "the view" if (port, side) in main["model"] else "sign-off"
        failures.append(f"model {name}: {port} {CHECKS[side]} is timed by {where} alone")
    for (port, side), difference in sorted(differences.items()):
        reason = beyond_bounds(side, difference)
        if reason:
            failures.append(f"model {name}: {port} {CHECKS[side]} slack {reason}, "
                            f"{main['model'][(port, side)]:.2f} ps from the view, "
                            f"{signoff[(port, side)]:.2f} ps at sign-off ({difference:+.2f} ps)")
    result["signoff"] = extremes(differences, directions)
    result["compared"] = len(differences)
    result["differences"] = differences
    result["resets"] = {key: main["model"].get(key, float("nan")) - value
                        for key, value in signoff.items() if key[0] in UNMODELLED}
    result["rederated"] = worst_by_check(compare(main["rederated"], signoff)[0], directions)
    result["without_derate"] = worst_by_check(compare(nominal, flat_nominal)[0], directions)
    return result


CHECK_ORDER = ["input setup", "input hold", "output setup", "output hold"]


def table_rows(results, key):
    rows = []
    for result in results:
        cells = []
        for check in CHECK_ORDER:
            found = result[key].get(check)
            if found is None:
                cells.append("none")
            elif len(found) == 4:
                cells.append(f"{found[0]:+.1f} {found[1]} to {found[2]:+.1f} {found[3]}")
            else:
                cells.append(f"{found[0]:+.1f} {found[1]}")
        rows.append([result["mode"], result["corner"]] + cells)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off report folder of the level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", default="", help="MODE.CORNER[,MODE.CORNER...]")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    arguments.work = os.path.abspath(arguments.work)

    pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
    if arguments.only:
        pairs = [tuple(item.split(".")) for item in arguments.only.split(",")]
        unknown = [pair for pair in pairs if len(pair) != 2 or pair[0] not in MODES or pair[1] not in CORNERS]
        if unknown:
            print(f"views: FAIL unknown mode and corner {unknown}")
            return 1
    if not os.path.isfile(arguments.netlist):
        print(f"views: FAIL no netlist {arguments.netlist}")
        return 1

    failures = []
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {pool.submit(check_corner, arguments, mode, corner, failures): (mode, corner) for mode, corner in pairs}
        for job in concurrent.futures.as_completed(jobs):
            mode, corner = jobs[job]
            try:
                results.append(job.result())
            except CheckError as error:
                failures.append(f"model {mode} {corner}: {error}")
    results.sort(key=lambda result: pairs.index((result["mode"], result["corner"])))

    header = ["mode", "corner"] + CHECK_ORDER
    for key, title in (("signoff", "lowest and highest, view against flat sign-off, with the derates"),
                       ("without_derate", "largest, view against flat timing without the derates"),
                       ("rederated", "largest, view with the derates applied again, against flat sign-off")):
        print(f"views: model, slack difference in ps, {title}")
        for row in [header] + table_rows(results, key):
            print("views:   " + "\t".join(row))
    # the derates are in the arcs when the views agree with flat timing that has them, and not
    # with flat timing that has none
    if results:
        largest = {key: max((abs(value) for result in results for found in result[key].values()
                             for value in found if not isinstance(value, str)), default=0.0)
                   for key in ("signoff", "without_derate", "rederated")}
        inside = largest["signoff"] < largest["without_derate"] and largest["signoff"] < largest["rederated"]
        print(f"views: model, the arcs {'carry' if inside else 'do not carry'} the tile's derates: largest "
              f"difference {largest['signoff']:.1f} ps with them, {largest['without_derate']:.1f} ps without them, "
              f"{largest['rederated']:.1f} ps with them applied again")
        if not inside:
            failures.append("the views' arcs do not carry the derates of the constraints")
    for result in results:
        for clock, side, own, theirs, offset in result["registers"]:
            same = "the same register" if own == theirs else f"sign-off's register {theirs}"
            print(f"views: model {result['mode']} {result['corner']}: {clock} {side} budgets count from {same}, "
                  f"the file names {own}, {offset:+.2f} ps from it")
    for result in results:
        for (port, side), difference in sorted(result["resets"].items()):
            print(f"views: model {result['mode']} {result['corner']}: {port} {CHECKS[side]} not judged "
                  f"({difference:+.1f} ps)")
    with open(os.path.join(arguments.work, "model_check.tsv"), "w") as stream:
        stream.write("\t".join(["comparison"] + header) + "\n")
        for key in ("signoff", "without_derate", "rederated"):
            for row in table_rows(results, key):
                stream.write("\t".join([key] + row) + "\n")

    for message in failures[:40]:
        print(f"views: FAIL {message}")
    if len(failures) > 40:
        print(f"views: FAIL and {len(failures) - 40} more")
    largest = {}
    for result in results:
        for (port, side), difference in result["differences"].items():
            label = "hold better" if side == "min" and difference > 0 else \
                "hold worse" if side == "min" else "setup"
            if abs(difference) > abs(largest.get(label, (0.0, ""))[0]):
                largest[label] = (difference, f"{port} in {result['mode']} {result['corner']}")
    for label in ("hold better", "hold worse", "setup"):
        difference, where = largest.get(label, (0.0, "no port"))
        print(f"views: model, largest {label}: {difference:+.3f} ps, {where}")
    compared = sum(result["compared"] for result in results)
    print(f"views: {'FAIL' if failures else 'PASS'} model check, {compared} port checks in {len(results)} of "
          f"{len(pairs)} modes and corners against sign-off, hold from {HOLD_BETTER_PS:.1f} ps better to "
          f"{HOLD_WORSE_PS:.1f} ps worse, setup within {SETUP_PS:.1f} ps either way, each budget moved by the arrival of the "
          f"register that sign-off counted it from ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
