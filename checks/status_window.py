#!/usr/bin/env python3
# Status copy windows after an APB reset

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "checks/status_window_tb.sv"
MAIN_BENCH = "tb/viu_tb.sv"
SRAM_MODEL = "models/fakeregfile_64x64.sv"
GATE_MODEL = "checks/icg_model.sv"
CROSSING = "rtl/viu_cdc.sv"
OFFSETS = range(10, 46)
FALL_OFFSETS = range(-45, 25)
PHASE_STEPS = 16
BENCH_DELAY = 200
RESULT_FIELDS = ("period", "sweep", "delay", "phase", "offset", "waiting", "release", "follow", "frame", "request",
                 "pending", "loaded", "before", "after", "starts", "unknown", "latency")
APB_PERIOD_PS = 5000

# Windows of the interface specification (sections Registers and Resets), in core cycles at the period of design.json
SENT_AFTER_BEFORE_FALL = 13
CLEARED_BEFORE_FALL = 27
NO_COPY_AFTER_RISE = 29
COPY_AFTER_RISE = 37
DROPPED_SET_AFTER_FALL = 20
COPY_APB_CYCLES = 4
FAULT_FALL_OFFSETS = range(-SENT_AFTER_BEFORE_FALL, 4)

# The two faults of the status handshake, each one line of the crossing changed
FAULTS = {
    "load_before_acknowledge": (
        "  assign status_load = frame_start_delayed & !status_request & !status_acknowledge_seen;",
        "  assign status_load = frame_start_delayed & !status_request;"),
    "acknowledge_drops_early": (
        "      end else if (!status_request_seen) begin",
        "      end else begin"),
}


def fail(text):
    print(f"FAIL {text}")
    print("STATUS WINDOW FAIL")
    sys.exit(1)


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not end within {limit} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}")


def build(name, rtl, top, bench, work):
    # Build one simulation with Verilator
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    gate_cell = os.path.join(work, "gate_cell.v")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-j", "4", "--Mdir", os.path.join(folder, "obj"), "--top-module", top, "-o", "sim", bench] + rtl + \
              [SRAM_MODEL, GATE_MODEL, gate_cell]
    run(command, os.path.join(folder, "build.log"), 900)
    binary = os.path.join(ROOT, folder, "obj", "sim")
    if not os.access(binary, os.X_OK):
        fail(f"Verilator wrote no simulation for {name}")
    return binary


def simulate(args):
    binary, period, sweep, delay, phase, offset, waiting = args
    result = subprocess.run([binary, f"+sweep={sweep}", f"+period_ps={period}", f"+delay_ps={delay}",
                             f"+phase_ps={phase}", f"+offset={offset}", f"+waiting={waiting}"],
                            capture_output=True, text=True, timeout=120)
    found = re.search(r"^RESULT (.*)$", result.stdout, re.M)
    if result.returncode != 0 or not found:
        fail(f"no result from {binary} in the {sweep} sweep at delay {delay} ps, phase {phase} ps, offset {offset}")
    words = found.group(1).split()
    fields = dict(zip(words[0::2], words[1::2]))
    if sorted(fields) != sorted(RESULT_FIELDS) or fields["sweep"] != sweep:
        fail(f"{binary} printed the result fields {' '.join(sorted(fields))}")
    values = {key: int(value) for key, value in fields.items() if key != "sweep" and re.fullmatch(r"-?\d+", value)}
    if len(values) != len(RESULT_FIELDS) - 1:
        fail(f"{binary} printed a result that cannot be read: {found.group(1)}")
    if values["delay"] != delay or values["phase"] != phase or values["offset"] != offset:
        fail(f"{binary} placed the {sweep} sweep's edge at {values['delay']} and {values['phase']} ps with offset "
             f"{values['offset']}, not {delay} and {phase} ps with offset {offset}")
    if values["unknown"]:
        fail(f"{binary} copied a frame count with no tuser behind it at delay {delay} ps, phase {phase} ps, "
             f"offset {offset}")
    return values


def spans(values, joiner="-"):
    groups = []
    for value in values:
        if groups and groups[-1][1] == value - 1:
            groups[-1][1] = value
        else:
            groups.append([value, value])
    return ",".join(str(low) if low == high else f"{low}{joiner}{high}" for low, high in groups) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ps", type=int, help="core period, by default the one of design.json")
    parser.add_argument("--work", default="build/checks/status_window")
    parser.add_argument("--design-fault", choices=sorted(FAULTS), help="build the design with this fault")
    parser.add_argument("--bench", default=MAIN_BENCH, help="the main testbench whose status_reset schedule is judged")
    parser.add_argument("--release-delays", default=str(BENCH_DELAY),
                        help="comma-separated delays of the placed reset edge after an APB edge, in ps")
    options = parser.parse_args()
    os.chdir(ROOT)

    # Find the tools and the inputs
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for file in ("design.json", BENCH, options.bench, SRAM_MODEL, GATE_MODEL, CROSSING):
        if not os.path.isfile(file):
            fail(f"{file} is missing")
    with open("design.json") as handle:
        design = json.load(handle)
    design_period = round(1000 * design["clocks"][0]["period_ns"])
    period = options.period_ps or design_period
    rtl = design["files"]
    print(f"status_window: core period {period} ps, {len(rtl)} RTL files")

    # Write the RTL copies with each fault
    work = os.path.join(options.work, str(period))
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "gate_cell.v"), "w") as handle:
        handle.write("module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n"
                     "  viu_icg_model gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    with open(CROSSING) as handle:
        crossing = handle.read()
    variants = {}
    for name in ["design"] + sorted(FAULTS):
        fault = options.design_fault if name == "design" else name
        text = crossing
        if fault:
            line, replacement = FAULTS[fault]
            if text.count(line + "\n") != 1:
                fail(f"{CROSSING} does not hold the line that the fault {fault} changes exactly once")
            text = text.replace(line + "\n", replacement + "\n")
        folder = os.path.join(work, f"rtl_{name}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, os.path.basename(CROSSING)), "w") as handle:
            handle.write(text)
        variants[name] = [os.path.join(folder, os.path.basename(CROSSING)) if file == CROSSING else file
                          for file in rtl]
        if fault:
            print(f"status_window: {name} built with the fault {fault}")

    # Build the window bench for each variant and the main testbench on the design
    binaries = {}
    for name, files in variants.items():
        print(f"status_window: building {name}")
        binaries[name] = build(name, files, "viu_status_window_tb", BENCH, work)
    print(f"status_window: building the main testbench {options.bench}")
    main_bench = build("main_bench", variants["design"], "viu_tb", options.bench, work)

    # Read the status_reset schedule that the main testbench builds at this period
    log = os.path.join(work, "status_reset.log")
    run([main_bench, f"+period_ns={period / 1000.0}", "+test=status_reset", "+verilator+seed+1"], log, 300)
    with open(log) as handle:
        text = handle.read()
    inside = dict(re.findall(r"^viu_tb: status check (\d+): APB reset at cycle \d+ for \d+ APB cycles, "
                             r"tuser inside at cycle (-?\d+),$", text, re.M))
    schedule = [(int(check), int(phase), int(offset), int(inside.get(check, "-1")) >= 0)
                for check, phase, offset in re.findall(r"^viu_tb: status check (\d+): release in cycle \d+ at (\d+) ps, "
                                                       r"tuser (\d+) cycles after it,", text, re.M)]
    if len(schedule) != 4:
        fail(f"the main testbench printed {len(schedule)} status checks, not 4, see {log}")
    print(f"status_window: main testbench run status_reset {'passes' if 'BENCH PASS' in text else 'fails'}")
    for check, phase, offset, waiting in schedule:
        print(f"status_window: check {check}, release {phase} ps into its core cycle, tuser {offset} cycles after it")

    # Sweep the tuser offset at every phase and at the testbench's own phases
    # The fall sweep places the fall of the reset at the same delays and at the evenly spread phases, because the
    # testbench's phases belong to its releases. The faulty copies run only where every phase sends the copy after
    # the reset, which is where the second tuser shows them.
    delays = sorted({int(delay) for delay in options.release_delays.split(",")} | {BENCH_DELAY})
    even_phases = [period * (2 * step + 1) // (2 * PHASE_STEPS) for step in range(PHASE_STEPS)]
    phases = sorted(set(even_phases) | {phase for _, phase, _, _ in schedule})
    points = [(delay, phase) for delay in delays for phase in phases]
    fall_points = [(delay, phase) for delay in delays for phase in even_phases]
    jobs = [(name, "release", delay, phase, offset, 1)
            for name in binaries for delay, phase in points for offset in OFFSETS]
    jobs += [("design", "release", delay, phase, offset, 0) for delay, phase in points for offset in OFFSETS]
    jobs += [(name, "fall", delay, phase, offset, 1) for name in binaries for delay, phase in fall_points
             for offset in (FALL_OFFSETS if name == "design" else FAULT_FALL_OFFSETS)]
    print(f"status_window: {len(jobs)} simulations, delays {delays} ps, offsets {OFFSETS.start} to "
          f"{OFFSETS.stop - 1} after the release and {-FALL_OFFSETS.start} before to {FALL_OFFSETS.stop - 1} after "
          f"the fall")
    with ThreadPoolExecutor(4) as pool:
        results = list(pool.map(simulate, [(binaries[name], period, sweep, delay, phase, offset, waiting)
                                           for name, sweep, delay, phase, offset, waiting in jobs]))
    outcome = {job: result for job, result in zip(jobs, results)}

    # Tabulate the windows after the release
    print("status_window: release sweep, tuser offsets in core cycles after the release")
    print(f"{'delay ps':>8} | {'phase ps':>8} | {'no copy':>9} | {'copy':>9} | {'request':>7} | {'copy ns':>7} | " +
          " | ".join(f"{name} differs" for name in sorted(FAULTS)))
    first_copy = {}
    quiet_until = {}
    copy_from = {}
    differs = {}
    no_copy = {}
    latency = {}
    errors = 0
    for delay, phase in points:
        point = (delay, phase)
        runs = {(offset, waiting): outcome[("design", "release", delay, phase, offset, waiting)]
                for offset in OFFSETS for waiting in (0, 1)}
        frames = {offset: runs[(offset, 1)]["frame"] for offset in OFFSETS}
        no_copy[point] = [offset for offset in OFFSETS if frames[offset] == 1]
        copy = [offset for offset in OFFSETS if frames[offset] == 2]
        if len(no_copy[point]) + len(copy) != len(frames):
            fail(f"a frame count other than 1 or 2 at delay {delay} ps, phase {phase} ps")
        first_copy[point] = min(copy) if copy else None
        quiet_until[point] = next((offset - 1 for offset in OFFSETS if offset not in no_copy[point]), OFFSETS.stop - 1)
        copy_from[point] = next((offset for offset in OFFSETS if set(copy) >= set(range(offset, OFFSETS.stop))),
                                None)
        requests = {runs[(offset, 0)]["request"] for offset in OFFSETS}
        fresh = {runs[(offset, 0)]["frame"] for offset in OFFSETS}
        if fresh != {1} or len(requests) != 1:
            print(f"ERROR delay {delay} ps, phase {phase} ps: without a waiting copy the frame counts were "
                  f"{sorted(fresh)} and the request delays {sorted(requests)}")
            errors += 1
        starts = {(waiting, run["starts"]) for (offset, waiting), run in runs.items()}
        if starts != {(0, 1), (1, 2)}:
            print(f"ERROR delay {delay} ps, phase {phase} ps: a tuser started no frame")
            errors += 1
        latency[("release", point)] = max(run["latency"] for run in runs.values())
        for name in FAULTS:
            differs[(name, point)] = [offset for offset in OFFSETS
                                      if outcome[(name, "release", delay, phase, offset, 1)]["frame"] != frames[offset]]
        print(f"{delay:>8} | {phase:>8} | {spans(no_copy[point]):>9} | {spans(copy):>9} | {spans(sorted(requests)):>7} | "
              f"{latency[('release', point)] / 1000:>7.1f} | " +
              " | ".join(f"{spans(differs[(name, point)]):>{len(name) + 8}}" for name in sorted(FAULTS)))
    if None in first_copy.values():
        fail(f"some phase made no copy up to {OFFSETS.stop - 1} cycles")
    last_none = min(max(no_copy[point]) for point in points)
    last_first = max(first_copy.values())
    print(f"status_window: every release made no copy for a tuser up to {last_none} cycles after it, and a copy "
          f"from {last_first} cycles on")
    quiet = min(quiet_until.values())
    copying = OFFSETS.stop if None in copy_from.values() else max(copy_from.values())
    bound = max(first_copy[(BENCH_DELAY, phase)] for phase in phases) + 1
    print(f"status_window: at the testbench's release delay of {BENCH_DELAY} ps every phase made a copy from "
          f"{bound - 1} cycles on, so the bound with one cycle of margin is {bound}")

    # Tabulate the windows around the fall
    # A copy is sent after the reset when its frame count reaches the registers after the release. Otherwise it
    # must have reached them before the fall, and the reset cleared it.
    print("status_window: fall sweep, tuser offsets in core cycles from the fall, the second tuser after the release")
    print(f"{'delay ps':>8} | {'fall ps':>7} | {'release ps':>10} | {'second':>6} | {'sent after':>10} | "
          f"{'cleared':>10} | {'dropped set loaded':>18} | {'copy ns':>7} | " +
          " | ".join(f"{name} differs" for name in sorted(FAULTS)))
    sent_from = {}
    sent_earliest = {}
    last_load = {}
    fall_differs = {}
    for delay, phase in fall_points:
        point = (delay, phase)
        runs = {offset: outcome[("design", "fall", delay, phase, offset, 1)] for offset in FALL_OFFSETS}
        sent = [offset for offset in FALL_OFFSETS if runs[offset]["after"]]
        cleared = [offset for offset in FALL_OFFSETS if not runs[offset]["after"]]
        follows = {(run["release"], run["follow"]) for run in runs.values()}
        if len(follows) != 1:
            fail(f"the fall sweep moved its release with the offset at delay {delay} ps, phase {phase} ps")
        release_phase, follow = follows.pop()
        sent_from[point] = next((offset for offset in FALL_OFFSETS
                                 if set(sent) >= set(range(offset, FALL_OFFSETS.stop))), None)
        sent_earliest[point] = min(sent) if sent else None
        dropped = [offset for offset in FALL_OFFSETS if runs[offset]["pending"]]
        loaded = [offset for offset in dropped if runs[offset]["loaded"]]
        last_load[point] = max(loaded) if loaded else None
        latency[("fall", point)] = max(run["latency"] for run in runs.values())
        lost = [offset for offset in cleared if not runs[offset]["before"]]
        if lost:
            print(f"ERROR delay {delay} ps, fall at {phase} ps: the copy of a frame start at {spans(lost, '..')} "
                  f"was neither sent after the reset nor in the registers before it")
            errors += 1
        if {run["starts"] for run in runs.values()} != {2}:
            print(f"ERROR delay {delay} ps, fall at {phase} ps: the second tuser started no frame")
            errors += 1
        if not dropped or max(dropped) <= DROPPED_SET_AFTER_FALL:
            print(f"ERROR delay {delay} ps, fall at {phase} ps: no set was on its way at the fall for a frame start "
                  f"more than {DROPPED_SET_AFTER_FALL} cycles after it")
            errors += 1
        for name in FAULTS:
            fall_differs[(name, point)] = [
                offset for offset in FAULT_FALL_OFFSETS
                if any(outcome[(name, "fall", delay, phase, offset, 1)][key] != runs[offset][key]
                       for key in ("after", "frame", "loaded"))]

        # Hold the second tuser to the windows after the rise
        # With a waiting copy it must make none, and without one it must make its own.
        if follow <= NO_COPY_AFTER_RISE or follow >= COPY_AFTER_RISE:
            wrong = [offset for offset in FALL_OFFSETS if runs[offset]["frame"] !=
                     (2 if not runs[offset]["after"] or follow >= COPY_AFTER_RISE else 1)]
            if wrong:
                print(f"ERROR delay {delay} ps, fall at {phase} ps: the second tuser, {follow} cycles after the "
                      f"release, broke the window after the rise for a frame start at {spans(wrong, '..')}")
                errors += 1
        else:
            print(f"status_window: delay {delay} ps, fall at {phase} ps: the second tuser, {follow} cycles after the "
                  f"release, falls where the specification leaves the copy open, and is not judged")
        print(f"{delay:>8} | {phase:>7} | {release_phase:>10} | {follow:>6} | {spans(sent, '..'):>10} | "
              f"{spans(cleared, '..'):>10} | {spans(loaded, '..'):>18} | {latency[('fall', point)] / 1000:>7.1f} | " +
              " | ".join(f"{spans(fall_differs[(name, point)], '..'):>{len(name) + 8}}" for name in sorted(FAULTS)))
    if None in sent_from.values():
        fail("a frame start inside the reset had no copy sent after it")
    always_sent = min(-sent_from[point] for point in fall_points)
    ever_sent = max(-sent_earliest[point] for point in fall_points)
    print(f"status_window: a frame start up to {always_sent} cycles before the fall always had its copy sent after "
          f"the reset, and none more than {ever_sent} cycles before it")
    loads = [value for value in last_load.values() if value is not None]
    latest_load = max(loads) if loads else None
    if latest_load is None:
        print(f"status_window: no set on its way at the fall was loaded at a frame start up to "
              f"{FALL_OFFSETS.stop - 1} cycles after it")
    else:
        print(f"status_window: a set on its way at the fall was loaded at a frame start up to {latest_load} cycles "
              f"after the fall, and never later up to {FALL_OFFSETS.stop - 1}")
    longest = {"release": max(latency[("release", point)] for point in points),
               "fall": max(latency[("fall", point)] for point in fall_points)}
    print(f"status_window: every copy reached the registers within {max(longest.values()) / 1000:.1f} ns of the later "
          f"of its tuser and the release ({longest['release'] / 1000:.1f} ns in the release sweep, "
          f"{longest['fall'] / 1000:.1f} ns in the fall sweep)")
    for name in sorted(FAULTS):
        shown = [point for point in fall_points if fall_differs[(name, point)]]
        if options.design_fault:
            print(f"status_window: the design carries {options.design_fault}, so the fall sweep does not compare "
                  f"{name} with it")
        elif not shown:
            print(f"ERROR the fall sweep shows {name} at no delay and phase")
            errors += 1
        else:
            print(f"status_window: the fall sweep shows {name} at {len(shown)} of {len(fall_points)} delays and phases")

    # Hold the specification's windows to the sweeps
    # Its counts are core cycles at the period of design.json, so another period is swept but not judged.
    if period != design_period:
        print(f"status_window: the specification's windows are stated at {design_period} ps and are not judged at "
              f"{period} ps")
    else:
        windows = [
            (always_sent >= SENT_AFTER_BEFORE_FALL,
             f"a frame start up to {SENT_AFTER_BEFORE_FALL} cycles before the fall has its copy sent after the reset "
             f"(measured up to {always_sent})"),
            (ever_sent < CLEARED_BEFORE_FALL,
             f"a frame start {CLEARED_BEFORE_FALL} or more cycles before the fall has its copy cleared by the reset "
             f"(measured from {ever_sent + 1})"),
            (quiet >= NO_COPY_AFTER_RISE,
             f"with a waiting copy a frame start {OFFSETS.start} to {NO_COPY_AFTER_RISE} cycles after the rise makes "
             f"no copy (measured up to {quiet})"),
            (copying <= COPY_AFTER_RISE,
             f"a frame start {COPY_AFTER_RISE} or more cycles after the rise makes its copy (measured from "
             f"{copying})"),
            (latest_load is None or latest_load <= DROPPED_SET_AFTER_FALL,
             f"a dropped set loads only at a frame start up to {DROPPED_SET_AFTER_FALL} cycles after the fall "
             f"(measured up to {latest_load})"),
            (max(longest.values()) <= COPY_APB_CYCLES * APB_PERIOD_PS,
             f"a copy reaches the registers within {COPY_APB_CYCLES} APB cycles of the later of its tuser and the "
             f"rise (measured {max(longest.values()) / 1000:.1f} ns)"),
        ]
        for good, window in windows:
            print(f"{'status_window: specification holds,' if good else 'ERROR specification not borne out,'} {window}")
            errors += 0 if good else 1

    # Judge the testbench's choices
    # The second and third checks must sit where both faults differ from the design, and the fourth at the bound.
    for check, phase, offset, waiting in schedule:
        if check == 1:
            if waiting:
                print(f"ERROR check 1 has a frame start inside its reset")
                errors += 1
            continue
        if check in (2, 3):
            point = (BENCH_DELAY, phase)
            good = offset in no_copy[point] and all(offset in differs[(name, point)] for name in FAULTS)
            verdict = "no copy, and both faults make one" if good else "not where both faults differ from the design"
        else:
            good = offset >= bound
            verdict = f"at or past the bound of {bound}" if good else f"short of the bound of {bound}"
        print(f"{'status_window:' if good else 'ERROR'} check {check}: tuser {offset} cycles after a release at "
              f"{phase} ps, {verdict}")
        errors += 0 if good and waiting else 1
    if errors:
        fail(f"{errors} errors")
    print("STATUS WINDOW PASS")


if __name__ == "__main__":
    main()
