"""Memory reservations of the release stages (flow/release.mk)

    stage_memory.py acquire LEDGER TABLE STAGE BUDGET      wait until STAGE's need fits, then reserve it
    stage_memory.py release LEDGER STAGE                 drop STAGE's reservation
    stage_memory.py need TABLE STAGE...                  print each stage's need, exit 2 on one without

make runs up to RELEASE_JOBS stages side by side, but a stage's memory is not known to make: two
top flows and a slice ECO in detailed routing hold about 37 GiB between them, and one more stage
beside them runs the machine out of memory. So each stage reserves its peak from TABLE (first
matching pattern) in LEDGER before it starts and waits while the reserved sum would exceed the
budget. A stage alone always starts. A stage marked first in TABLE (the critical path) is served
before the others: while one of them waits, no unmarked stage takes memory. A reservation whose
make process has ended is dropped, so an interrupted run leaves nothing behind.
"""
import fcntl
import fnmatch
import os
import sys
import time


def table_needs(table):
    needs = []
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) not in (2, 3) or words[2:] not in ([], ["first"]):
                sys.exit(f"{table}:{number}: expected 'pattern GiB' or 'pattern GiB first', got '{line}'")
            try:
                needs.append((words[0], float(words[1]), len(words) == 3))
            except ValueError:
                sys.exit(f"{table}:{number}: '{words[1]}' is not a size in GiB")
    return needs


def need_of(table, stage):
    """(GiB, first) of the first matching pattern, or None"""
    for pattern, gigabytes, first in table_needs(table):
        if fnmatch.fnmatchcase(stage, pattern):
            return gigabytes, first
    return None


def owner():
    """The make process that runs the stage (the nearest ancestor named make), else the parent"""
    pid = os.getppid()
    while pid > 1:
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
        except OSError:
            break
        name = stat[stat.index("(") + 1:stat.rindex(")")]
        if name == "make":
            return pid
        pid = int(stat[stat.rindex(")") + 2:].split()[1])
    return os.getppid()


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def read_ledger(handle):
    """Entries (stage, GiB, make pid, state): state is run, or wait for a first stage waiting"""
    handle.seek(0)
    entries = []
    for line in handle:
        words = line.split()
        if len(words) == 4:
            entries.append((words[0], float(words[1]), int(words[2]), words[3]))
    return entries


def write_ledger(handle, entries):
    handle.seek(0)
    handle.truncate()
    handle.write("".join(f"{stage} {need:g} {pid} {state}\n" for stage, need, pid, state in entries))
    handle.flush()


def acquire(ledger, table, stage, budget):
    found = need_of(table, stage)
    if found is None:
        print(f"stage_memory: no memory need for stage {stage} in {table}", file=sys.stderr)
        return 2
    need, first = found
    pid = owner()
    poll = float(os.environ.get("STAGE_MEMORY_POLL", "20"))
    told = False
    while True:
        with open(ledger, "a+") as handle:
            fcntl.flock(handle, fcntl.LOCK_EX)
            entries = [entry for entry in read_ledger(handle) if alive(entry[2]) and entry[0] != stage]
            running = [entry for entry in entries if entry[3] == "run"]
            reserved = sum(entry[1] for entry in running)
            ahead = not first and any(entry[3] == "wait" for entry in entries)
            if not ahead and (not running or reserved + need <= budget):
                write_ledger(handle, entries + [(stage, need, pid, "run")])
                if told:
                    print(f"{time.strftime('%H:%M:%S', time.gmtime())} {stage} reserved {need:g} GiB "
                          f"after waiting, {reserved + need:g} of {budget:g} GiB reserved", flush=True)
                return 0
            write_ledger(handle, entries + ([(stage, need, pid, "wait")] if first else []))
        if not told:
            holders = ", ".join(f"{name} {gigabytes:g}" for name, gigabytes, _, _ in running)
            print(f"{time.strftime('%H:%M:%S', time.gmtime())} {stage} waits for {need:g} GiB: "
                  f"{reserved:g} of {budget:g} GiB reserved ({holders})", flush=True)
            told = True
        time.sleep(poll)


def release(ledger, stage):
    with open(ledger, "a+") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        write_ledger(handle, [entry for entry in read_ledger(handle) if entry[0] != stage])
    return 0


def main():
    args = sys.argv[1:]
    if len(args) == 5 and args[0] == "acquire":
        return acquire(args[1], args[2], args[3], float(args[4]))
    if len(args) == 3 and args[0] == "release":
        return release(args[1], args[2])
    if len(args) >= 3 and args[0] == "need":
        status = 0
        for stage in args[2:]:
            found = need_of(args[1], stage)
            if found is None:
                print(f"{stage}: no memory need")
                status = 2
            else:
                print(f"{stage} {found[0]:g}{' first' if found[1] else ''}")
        return status
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
