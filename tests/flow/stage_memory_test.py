"""Test of the release stages' memory reservations (flow/scripts/stage_memory.py, flow/release.mk)

Checks that every stage of flow/release.mk goes through run_stage and has a need in
flow/stage_memory.txt (and that a table without one of them fails), then runs short sleeping
stages against the table tests/cases/stage_memory_case.txt: stages whose needs exceed the budget
together never overlap, stages that fit do, a stage above the budget starts alone, an unmarked
stage that fits does not start while a stage marked first waits, a reservation of an ended make
is dropped, a stage without a need fails and a release drops only its own entry.
Prints PASS or the failed checks and exits 1 on any failure."""
import os
import re
import signal
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "stage_memory.py")
TABLE = os.path.join(ROOT, "flow", "stage_memory.txt")
CASE = os.path.join(ROOT, "tests", "cases", "stage_memory_case.txt")
REVISIONS = ("a", "b1", "b", "c")
failures = []


def expect(what, condition):
    if not condition:
        failures.append(what)


def release_stages():
    """Every stage name of flow/release.mk, its patterns expanded over the revisions"""
    with open(os.path.join(ROOT, "flow", "release.mk")) as handle:
        text = handle.read()
    names = set(re.findall(r"\$\(STAGES\)/([A-Za-z0-9%_-]+)", text))
    for block in re.findall(r"addprefix \$\(STAGES\)/,(.*?)\)", text, re.S):
        names.update(block.replace("\\", " ").split())
    stages = set()
    for name in names:
        if "%" in name:
            stages.update(name.replace("%", revision) for revision in REVISIONS)
        else:
            stages.add(name)
    rules = re.findall(r"^\$\(STAGES\)/([A-Za-z0-9%_-]+):[^\n]*\n((?:\t[^\n]*\n)*)", text, re.M)
    return text, sorted(stages), rules


def static_checks():
    text, stages, rules = release_stages()
    expect(f"too few stages read from flow/release.mk ({len(stages)})", len(stages) >= 30)
    body = re.search(r"define run_stage\n(.*?)endef", text, re.S)
    expect("run_stage not found", body is not None)
    if body:
        expect("run_stage does not acquire", "$(STAGE_MEMORY) acquire" in body.group(1))
        expect("run_stage does not release after a failure",
               re.search(r"\|\| \{ \$\(STAGE_MEMORY\) release", body.group(1)) is not None)
    for name, recipe in rules:
        if recipe.strip():
            expect(f"stage {name} runs without run_stage", recipe.lstrip().startswith("$(call run_stage,"))
    result = subprocess.run([sys.executable, SCRIPT, "need", TABLE] + stages, capture_output=True, text=True)
    expect(f"stages without a memory need: {result.stdout.strip()}", result.returncode == 0)
    with open(TABLE) as handle:
        lines = handle.readlines()
    needs = [number for number, line in enumerate(lines) if line.split("#", 1)[0].strip()]
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
        handle.writelines(line for number, line in enumerate(lines) if number != needs[-1])
        short = handle.name
    result = subprocess.run([sys.executable, SCRIPT, "need", short] + stages, capture_output=True, text=True)
    expect("a table without its last need passes", result.returncode == 2)
    os.unlink(short)


def wait_in_ledger(ledger, stage, state):
    """Wait until the ledger holds STAGE in STATE (run or wait); False after 20 s"""
    deadline = time.time() + 20
    while time.time() < deadline:
        try:
            with open(ledger) as handle:
                if any(line.split()[0::3] == [stage, state] for line in handle if len(line.split()) == 4):
                    return True
        except OSError:
            pass
        time.sleep(0.02)
    return False


def run_stages(ledger, budget, stages, hold=0.4, after=None):
    """Start the stages in order, each after the ledger shows the (stage, state) that AFTER gives for
    it, so that the order of arrival does not depend on start-up times; each stage reserves, sleeps,
    releases. Returns name -> (start, end)"""
    folder = os.path.dirname(ledger)
    processes = []
    for stage in stages:
        if after and stage in after:
            expect(f"{after[stage][0]} was not seen in state {after[stage][1]} before {stage} started",
                   wait_in_ledger(ledger, *after[stage]))
        mark = os.path.join(folder, stage)
        command = (f"{sys.executable} {SCRIPT} acquire {ledger} {CASE} {stage} {budget} && "
                   f"date +%s.%N > {mark}.start && sleep {hold} && date +%s.%N > {mark}.end && "
                   f"{sys.executable} {SCRIPT} release {ledger} {stage}")
        processes.append(subprocess.Popen(["sh", "-c", command], stdout=subprocess.DEVNULL,
                                          env=dict(os.environ, STAGE_MEMORY_POLL="0.05"),
                                          start_new_session=True))
    deadline = time.time() + 30
    for process, stage in zip(processes, stages):
        try:
            process.wait(timeout=max(deadline - time.time(), 0.1))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            failures.append(f"stage {stage} still waited after 30 s")
    spans = {}
    for stage in stages:
        mark = os.path.join(folder, stage)
        try:
            with open(mark + ".start") as start, open(mark + ".end") as end:
                spans[stage] = (float(start.read()), float(end.read()))
        except OSError:
            failures.append(f"stage {stage} did not run")
    return spans


def overlap(first, second):
    return first[0] < second[1] and second[0] < first[1]


def ledger_lines(ledger):
    with open(ledger) as handle:
        return [line.split()[0] for line in handle if line.strip()]


def behaviour_checks():
    with tempfile.TemporaryDirectory() as folder:
        ledger = os.path.join(folder, "ledger")

        big = ["big-1", "big-2", "big-3"]
        spans = run_stages(ledger, 10, big)
        for index, first in enumerate(big):
            for second in big[index + 1:]:
                if first in spans and second in spans:
                    expect(f"{first} and {second} (6 + 6 GiB) overlap under a 10 GiB budget",
                           not overlap(spans[first], spans[second]))
        expect("the ledger is not empty after every stage released", ledger_lines(ledger) == [])

        spans = run_stages(ledger, 12, ["small-1", "small-2", "big-4"], hold=2.0)
        if len(spans) == 3:
            expect("stages of 3, 3 and 6 GiB do not all overlap under a 12 GiB budget",
                   overlap(spans["small-1"], spans["small-2"]) and overlap(spans["small-1"], spans["big-4"])
                   and overlap(spans["small-2"], spans["big-4"]))

        spans = run_stages(ledger, 10, ["big-6", "first-1", "small-3"], hold=3.0,
                           after={"first-1": ("big-6", "run"), "small-3": ("first-1", "wait")})
        if len(spans) == 3:
            expect("an unmarked stage of 3 GiB starts beside a 6 GiB stage while a first stage of 6 GiB "
                   "waits under 10 GiB", spans["small-3"][0] >= spans["big-6"][1])
            expect("a first stage starts beside a 6 GiB stage under a 10 GiB budget",
                   not overlap(spans["first-1"], spans["big-6"]))

        start = time.time()
        spans = run_stages(ledger, 10, ["huge"], hold=0.1)
        expect("a stage above the budget does not start alone", "huge" in spans and time.time() - start < 5)

        ended = subprocess.Popen(["true"])
        ended.wait()
        with open(ledger, "w") as handle:
            handle.write(f"ghost 10 {ended.pid} run\n")
        start = time.time()
        spans = run_stages(ledger, 10, ["big-5"], hold=0.1)
        expect("a reservation of an ended process blocks a stage", "big-5" in spans and time.time() - start < 5)
        expect("the ended process's reservation stays in the ledger", "ghost" not in ledger_lines(ledger))

        result = subprocess.run([sys.executable, SCRIPT, "acquire", ledger, CASE, "unknown", "10"],
                                capture_output=True, text=True)
        expect("a stage without a need does not fail", result.returncode == 2)

        with open(ledger, "w") as handle:
            handle.write(f"small-1 3 {os.getpid()} run\nsmall-2 3 {os.getpid()} run\n")
        subprocess.run([sys.executable, SCRIPT, "release", ledger, "small-1"], check=True)
        expect("a release does not drop only its own entry", ledger_lines(ledger) == ["small-2"])


static_checks()
behaviour_checks()
if failures:
    for failure in failures:
        print("FAIL", failure)
    sys.exit(1)
print("PASS")
