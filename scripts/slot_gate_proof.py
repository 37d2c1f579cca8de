#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

TASKS = ("update", "div2_reset", "por_reset")
FIELD_BITS = {"state": 2, "gen": 1, "quarantined": 1, "age": 3, "bank": 1, "orphan": 1}
EDGE_SIGNALS = ("por_div2_rst_n", "div2_rst_n", "tick", "queue_enable_pulse", "finish_release", "finish_slot",
                "timeout_tick", "queue_disabled", "scan_turn", "scan", "check_cqe", "check_cpl", "check_slot", "alloc_segment",
                "alloc_slot")

parser = argparse.ArgumentParser(description="proof that no slot group of the ordering tracker loses an update "
                                             "through its clock gate")
parser.add_argument("--out", required=True, help="build folder")
parser.add_argument("--edit", help="sed script applied to the copy of rtl/ordering_tracker.sv")
parser.add_argument("--threads", type=int, default=3, help="processes run at once, 1 to 4")
parser.add_argument("--timeout", type=int, default=600, help="seconds for the whole proof")
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
out = Path(args.out).resolve()
src = out / "src"


def fail(message):
    print(f"slot_gate_proof: FAIL, {message}")
    sys.exit(1)


# tools
for tool in ("yosys", "sby", "yices-smt2", "sed"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
probe = subprocess.run(["yosys", "-h", "read_slang"], capture_output=True, text=True)
if probe.returncode != 0 or "read_slang" not in probe.stdout:
    fail("yosys has no read_slang command")
if not 1 <= args.threads <= 4:
    fail(f"--threads {args.threads} is outside 1 to 4")

# sources
out.mkdir(parents=True, exist_ok=True)
for path in [src, *out.glob("slot_gate*")]:
    if path.is_dir():
        shutil.rmtree(path)
src.mkdir()
sources = [root / "rtl/p2p_pkg.sv", root / "rtl/sram_256x64.sv", root / "rtl/ordering_tracker.sv",
           *sorted((root / "formal/slot_gate").iterdir())]
for path in sources:
    if not path.is_file():
        fail(f"{path} not found")
    shutil.copy(path, src)

if args.edit:
    tracker = src / "ordering_tracker.sv"
    before = tracker.read_text()
    edit = subprocess.run(["sed", "-i", "-f", str(Path(args.edit).resolve()), str(tracker)],
                          capture_output=True, text=True)
    if edit.returncode != 0:
        fail(f"sed -f {args.edit}: {edit.stderr.strip()}")
    if tracker.read_text() == before:
        fail(f"{args.edit} leaves rtl/ordering_tracker.sv unchanged")
    print(f"slot_gate_proof: rtl/ordering_tracker.sv edited by {args.edit}")

# proof
log = out / "sby.log"
start = time.monotonic()
with log.open("w") as handle:
    process = subprocess.Popen(["sby", "-f", "-j", str(args.threads), "--prefix", str(out / "slot_gate"),
                                "slot_gate.sby"], cwd=src, stdout=handle, stderr=subprocess.STDOUT,
                               start_new_session=True)
    try:
        process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"no result within {args.timeout} s, see {log}")
seconds = round(time.monotonic() - start)


def read_vcd(path):
    names = {}
    scope = []
    steps = []
    values = {}
    time_now = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if time_now is not None:
                steps.append((time_now, dict(values)))
            time_now = int(words[0][1:])
        elif words[0].startswith("b"):
            for name in names.get(words[1], []):
                values[name] = words[0][1:]
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in names.get(words[0][1:], []):
                values[name] = words[0][0]
    steps.append((time_now, dict(values)))
    return {moment // 10: state for moment, state in steps if moment % 10 == 0}


def number(bits):
    return int(bits, 2) if bits and set(bits) <= {"0", "1"} else None


def counterexample(task_dir, failed):
    trace = task_dir / "engine_0/trace.vcd"
    if not trace.is_file():
        return [f"  no trace in {trace}"]
    steps = read_vcd(trace)
    if 0 not in steps or 1 not in steps:
        return [f"  trace {trace} does not hold steps 0 and 1"]
    lines = [f"  counterexample {trace}"]
    edge = []
    for name in EDGE_SIGNALS:
        value = number(steps[0].get(name, ""))
        edge.append(f"{name}={'?' if value is None else hex(value) if len(steps[0][name]) > 1 else value}")
    lines.append("  at the edge: " + " ".join(edge))
    for group, field in failed:
        scope = f"g_slot_group<{group}>"
        enable = steps[0].get(f"{scope}.group_enable", "?")
        held = number(steps[0].get(f"{scope}.group_{field}", ""))
        loaded = number(steps[1].get(f"{scope}.group_{field}", ""))
        if held is None or loaded is None:
            lines.append(f"  group {group} {field}: values not in the trace")
            continue
        width = FIELD_BITS[field]
        mask = (1 << width) - 1
        changes = [f"slot {32 * group + i} {(held >> width * i) & mask} -> {(loaded >> width * i) & mask}"
                   for i in range(32) if (held >> width * i) & mask != (loaded >> width * i) & mask]
        shown = ", ".join(changes[:4]) + (f" and {len(changes) - 4} more" if len(changes) > 4 else "")
        lines.append(f"  group {group} group_enable={enable}, {field} loaded with the gate closed: {shown}")
    return lines


# verdict
results = {}
details = []
for task in TASKS:
    task_dir = out / f"slot_gate_{task}"
    status_file = task_dir / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() and status_file.read_text().split() else None
    results[task] = status or "no result"
    if status == "FAIL":
        failed = []
        for line in (task_dir / "logfile.txt").read_text().splitlines():
            match = re.search(r"failed assertion .*g_group\[(\d)\]\.hold_(\w+) ", line)
            if match:
                failed.append((int(match.group(1)), match.group(2)))
        if not failed:
            fail(f"{task} failed on no parsed assertion, see {task_dir}/logfile.txt")
        details.append(f"{task}: " + ", ".join(f"group {g} {f}" for g, f in failed))
        details += counterexample(task_dir, failed)
    elif status != "PASS":
        details.append(f"{task}: {results[task]}, see {task_dir}/logfile.txt")

for line in details:
    print(line)
summary = ", ".join(f"{task} {results[task]}" for task in TASKS)
if all(results[task] == "PASS" for task in TASKS):
    print(f"slot_gate_proof: PASS, no slot group loads a new value with its gate closed ({summary}, {seconds} s)")
    sys.exit(0)
if "FAIL" in results.values():
    fail(f"a slot group loads a new value with its gate closed ({summary}, {seconds} s)")
fail(f"the proof is undecided or did not run ({summary}, {seconds} s)")
