import argparse
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_models

PROJECT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FOUR STATE FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="four-state simulation from an unknown start through the reset")
    parser.add_argument("--netlist", help="gate netlist; without it the RTL is simulated")
    parser.add_argument("--out", default="build/sims/four_state")
    parser.add_argument("--skip-reset", action="store_true", help="apply no reset, to show that the check fails")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = PROJECT / "tb" / "four_state_tb.v"
    plusargs = []
    if arguments.netlist:
        sources = [arguments.netlist] + write_models(arguments.netlist, out / "models")
        plusargs.append("+netlist")
    else:
        sources = sorted(str(path) for path in (PROJECT / "rtl").glob("*.v"))
        sources += sorted(str(path) for path in (PROJECT / "tb" / "models").glob("*.v"))
    if arguments.skip_reset:
        plusargs.append("+skip_reset")

    binary = out / "four_state.vvp"
    code, seconds = run(["iverilog", "-g2005", "-o", str(binary), "-s", "four_state_tb", str(bench)] + sources,
                        out / "build.log", arguments.timeout)
    if code:
        print(Path(out / "build.log").read_text()[-2000:])
        fail(f"iverilog exited with {code}")
    print(f"four state: built in {seconds:.0f} s")

    code, seconds = run(["vvp", "-n", str(binary)] + plusargs, out / "sim.log", arguments.timeout)
    lines = [line for line in Path(out / "sim.log").read_text().splitlines() if "$finish called" not in line]
    for line in lines:
        print(line)
    print(f"four state: simulated in {seconds:.0f} s")
    if code or not lines or lines[-1].strip() != "FOUR STATE PASS" or any("FAIL" in line for line in lines):
        fail(f"simulation did not pass, see {out / 'sim.log'}")


if __name__ == "__main__":
    main()
