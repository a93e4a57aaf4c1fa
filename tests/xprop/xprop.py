"""Four-state reset check in Icarus: python3 tests/xprop/xprop.py msr_top|msr_slice OUT_DIR [rtl/FILE=COPY ...]"""
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def run(step, command, log):
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    print(f"{step}: exit {result.returncode} in {time.time() - start:.0f} s ({log})")
    return result.returncode == 0


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    top, out_dir = sys.argv[1], os.path.abspath(sys.argv[2])
    replacements = dict(argument.split("=", 1) for argument in sys.argv[3:])
    os.makedirs(out_dir, exist_ok=True)

    # RTL as signoff reads it, with the SRAM models and the clock gate's cell model
    with open(os.path.join(ROOT, "designs", f"{top}.json")) as design:
        files = json.load(design)["files"]
    for name in replacements:
        if name not in files:
            sys.exit(f"{name} is not a source of {top}")
    files = [replacements.get(name, name) for name in files]
    files += sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    files += ["tests/scan/ICGx2_ASAP7_75t_L.v", f"tests/xprop/{top}_xprop_tb.sv"]

    # The slice's concurrent assertion is beyond Icarus: assertions are left out
    image = os.path.join(out_dir, f"{top}_xprop.vvp")
    if os.path.exists(image):
        os.remove(image)
    log = os.path.join(out_dir, f"{top}_xprop.log")
    passed = run("iverilog", ["iverilog", "-g2012", "-gno-assertions", "-s", f"{top}_xprop_tb",
                              "-o", image] + files, os.path.join(out_dir, f"{top}_compile.log"))
    passed = passed and run("vvp", ["vvp", "-n", image], log)
    if os.path.exists(log):
        with open(log) as output:
            text = output.read()
        print(text, end="")
        passed = passed and "XPROP PASS" in text
    print(f"XPROP {'PASS' if passed else 'FAIL'}: {top}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
