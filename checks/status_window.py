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
PHASE_STEPS = 16
BENCH_DELAY = 200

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
    binary, period, delay, phase, offset, waiting = args
    result = subprocess.run([binary, f"+period_ps={period}", f"+release_delay_ps={delay}", f"+release_phase_ps={phase}",
                             f"+offset={offset}", f"+waiting={waiting}"], capture_output=True, text=True, timeout=120)
    found = re.search(r"^RESULT period \d+ delay (\d+) phase (\d+) offset -?\d+ waiting \d frame (\d+) request (-?\d+)$",
                      result.stdout, re.M)
    if result.returncode != 0 or not found:
        fail(f"no result from {binary} at delay {delay} ps, phase {phase} ps, offset {offset}")
    if int(found.group(1)) != delay or int(found.group(2)) != phase:
        fail(f"{binary} placed the release at {found.group(1)} and {found.group(2)} ps, not {delay} and {phase} ps")
    return int(found.group(3)), int(found.group(4))


def spans(values):
    groups = []
    for value in values:
        if groups and groups[-1][1] == value - 1:
            groups[-1][1] = value
        else:
            groups.append([value, value])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in groups) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ps", type=int, help="core period, by default the one of design.json")
    parser.add_argument("--work", default="build/checks/status_window")
    parser.add_argument("--design-fault", choices=sorted(FAULTS), help="build the design with this fault")
    parser.add_argument("--bench", default=MAIN_BENCH, help="the main testbench whose status_reset schedule is judged")
    parser.add_argument("--release-delays", default=str(BENCH_DELAY),
                        help="comma-separated delays of the release after an APB edge, in ps")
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
    period = options.period_ps or round(1000 * design["clocks"][0]["period_ns"])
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
    delays = sorted({int(delay) for delay in options.release_delays.split(",")} | {BENCH_DELAY})
    phases = sorted({period * (2 * step + 1) // (2 * PHASE_STEPS) for step in range(PHASE_STEPS)} |
                    {phase for _, phase, _, _ in schedule})
    points = [(delay, phase) for delay in delays for phase in phases]
    jobs = [(name, delay, phase, offset, 1) for name in binaries for delay, phase in points for offset in OFFSETS]
    jobs += [("design", delay, phase, offset, 0) for delay, phase in points for offset in OFFSETS]
    print(f"status_window: {len(jobs)} simulations, release delays {delays} ps, offsets {OFFSETS.start} to "
          f"{OFFSETS.stop - 1}")
    with ThreadPoolExecutor(4) as pool:
        results = list(pool.map(simulate, [(binaries[name], period, delay, phase, offset, waiting)
                                           for name, delay, phase, offset, waiting in jobs]))
    outcome = {job: result for job, result in zip(jobs, results)}

    # Tabulate the windows
    print(f"{'delay ps':>8} | {'phase ps':>8} | {'no copy':>9} | {'copy':>9} | {'request':>7} | " +
          " | ".join(f"{name} differs" for name in sorted(FAULTS)))
    first_copy = {}
    differs = {}
    no_copy = {}
    errors = 0
    for delay, phase in points:
        point = (delay, phase)
        frames = {offset: outcome[("design", delay, phase, offset, 1)][0] for offset in OFFSETS}
        no_copy[point] = [offset for offset in OFFSETS if frames[offset] == 1]
        copy = [offset for offset in OFFSETS if frames[offset] == 2]
        if len(no_copy[point]) + len(copy) != len(frames):
            fail(f"a frame count other than 1 or 2 at delay {delay} ps, phase {phase} ps")
        first_copy[point] = min(copy) if copy else None
        requests = {outcome[("design", delay, phase, offset, 0)][1] for offset in OFFSETS}
        fresh = {outcome[("design", delay, phase, offset, 0)][0] for offset in OFFSETS}
        if fresh != {1} or len(requests) != 1:
            print(f"ERROR delay {delay} ps, phase {phase} ps: without a waiting copy the frame counts were "
                  f"{sorted(fresh)} and the request delays {sorted(requests)}")
            errors += 1
        for name in FAULTS:
            differs[(name, point)] = [offset for offset in OFFSETS
                                      if outcome[(name, delay, phase, offset, 1)][0] != frames[offset]]
        print(f"{delay:>8} | {phase:>8} | {spans(no_copy[point]):>9} | {spans(copy):>9} | {spans(sorted(requests)):>7} | " +
              " | ".join(f"{spans(differs[(name, point)]):>{len(name) + 8}}" for name in sorted(FAULTS)))
    if None in first_copy.values():
        fail(f"some phase made no copy up to {OFFSETS.stop - 1} cycles")
    last_none = min(max(no_copy[point]) for point in points)
    last_first = max(first_copy.values())
    print(f"status_window: every release made no copy for a tuser up to {last_none} cycles after it, and a copy "
          f"from {last_first} cycles on")
    bound = max(first_copy[(BENCH_DELAY, phase)] for phase in phases) + 1
    print(f"status_window: at the testbench's release delay of {BENCH_DELAY} ps every phase made a copy from "
          f"{bound - 1} cycles on, so the bound with one cycle of margin is {bound}")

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
