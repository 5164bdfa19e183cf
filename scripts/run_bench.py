#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--binary", required=True)
parser.add_argument("--period-ns", required=True)
parser.add_argument("--extra", default="", help="plusargs added to every run")
parser.add_argument("--timeout", type=float, default=120.0)
parser.add_argument("runs", nargs="+", help="plusargs of one run, with commas for spaces")
args = parser.parse_args()

failed = []
total = 0.0
for run in args.runs:
    plusargs = run.split(",") + args.extra.split() + [f"+period_ns={args.period_ns}"]
    start = time.monotonic()
    try:
        result = subprocess.run([args.binary, *plusargs], capture_output=True, text=True, timeout=args.timeout)
        # verilator's own report lines start with "- "
        lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else "(no output)"
        passed = result.returncode == 0 and last.strip() == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    except subprocess.TimeoutExpired:
        last = f"time-out after {args.timeout} s"
        passed = False
    seconds = time.monotonic() - start
    total += seconds
    for line in result.stdout.splitlines() if passed else []:
        if line.startswith("FIGURE"):
            print(f"  {run}: {line}")
    print(f"{'pass' if passed else 'FAIL'} {run} {args.extra} ({seconds:.1f} s): {last}")
    if not passed:
        failed.append(run)

print(f"{len(args.runs) - len(failed)} of {len(args.runs)} runs passed in {total:.1f} s")
sys.exit(1 if failed else 0)
