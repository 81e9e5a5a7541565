"""Constraints of a hand-off that a timing run reads alone, and the check
that they time as the source constraints do.

    python3 scripts/handoff_sdc.py FOLDER... [--work DIR] [--threads N]
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")
SESSION = "scripts/handoff_sdc.tcl"
SIGNOFF_NAMES = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
DELAY = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")

# Largest difference (ps) between a worst slack with the hand-off
# constraints and the same slack with the source constraints
TOLERANCE = 1.0


def file_name(level, mode, corner):
    return f"{level}_{mode}_{corner}.sdc"


DIGESTS = {}


def read_text(path):
    if not os.path.isfile(path):
        return ""
    with open(path) as handle:
        return handle.read().strip()


def file_digest(path):
    if path not in DIGESTS:
        hasher = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        DIGESTS[path] = hasher.hexdigest()
    return DIGESTS[path]


def digest(paths, extra=""):
    """SHA-256 of the files' contents, so that equal files in two folders give one key."""
    return hashlib.sha256(" ".join([extra] + [file_digest(path) for path in paths]).encode()).hexdigest()


def session(role, corner, cell, netlist, spef, blocks, sdc_files, log, write=None, propagate=True):
    """One sta session; its exit code and output."""
    env = dict(os.environ,
               HANDOFF_SDC_ROLE=role, HANDOFF_SDC_CORNER=corner, HANDOFF_SDC_CELL=cell,
               HANDOFF_SDC_NETLIST=netlist, HANDOFF_SDC_SPEF=spef,
               HANDOFF_SDC_BLOCKS=" ".join(f"{name} {folder}" for name, folder in blocks),
               HANDOFF_SDC_FILES=" ".join(sdc_files), HANDOFF_SDC_WRITE=write or "",
               HANDOFF_SDC_PROPAGATE="1" if propagate else "0")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-threads", "1", "-exit", SESSION],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read()


def run_all(jobs, threads):
    """Each job is (key, keyword arguments of session); the results by key."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {key: pool.submit(session, **arguments) for key, arguments in jobs}
        return {key: future.result() for key, future in futures.items()}


def sdc_closure(files):
    """Every file that the given SDC files read, themselves included. A
    missing file is left out, for the caller to report."""
    found, pending = [], list(files)
    while pending:
        path = os.path.normpath(pending.pop(0))
        if path in found or not os.path.isfile(path):
            continue
        found.append(path)
        if path.endswith(".sdc"):
            with open(path) as handle:
                pending += [match.group(1) for match in map(SOURCE.match, handle) if match]
    return found


# resolving the source constraints

def references(written):
    """{clock: words that stand for its budgets' origin} from the timer's own SDC."""
    pins, bare = {}, set()
    with open(written) as handle:
        for line in handle:
            match = DELAY.match(line)
            if not match:
                continue
            reference = REFERENCE.search(line)
            if reference:
                pins.setdefault(match.group(1), set()).add(reference.group(1))
            else:
                bare.add(match.group(1))
    words, problems = {}, []
    for clock in sorted(set(pins) | bare):
        found = sorted(pins.get(clock, ()))
        if len(found) > 1 or (found and clock in bare):
            problems.append(f"the delays of clock {clock} count from {len(found)} registers"
                            f"{' and from the clock itself' if clock in bare else ''}, not from one")
        elif found:
            words[clock] = f"-clock {clock} -reference_pin [get_pins {{{found[0]}}}]"
        else:
            words[clock] = f"-clock {clock}"
    return words, problems


def inline(path, words, variables, problems, nested=False):
    """The lines of an SDC with its project files read in, the sign-off
    command's helper left out and each clock-arrival variable written out."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if nested:
        # the title of a file read in, which names the variables it expects
        while lines and lines[0].startswith("#"):
            lines.pop(0)
        lines.insert(0, f"# from {path}")
    result = []
    for line in lines:
        source = SOURCE.match(line)
        if source:
            if not os.path.isabs(source.group(1)):
                result += inline(source.group(1), words, variables, problems, nested=True)
            continue
        arrival = ARRIVAL.match(line)
        if arrival:
            name, clock = arrival.groups()
            if clock not in words:
                problems.append(f"{path}: clock {clock} has no port delay in the timer's constraints")
            variables[name] = words.get(clock, f"-clock {clock}")
            continue
        if not line.lstrip().startswith("#"):
            for name, replacement in variables.items():
                line = re.sub(r"\{\*\}\$" + name + r"\b", lambda _: replacement, line)
                if re.search(r"\$" + name + r"\b", line):
                    problems.append(f"{path}: ${name} is used other than as {{*}}${name}: {line.strip()}")
            if SIGNOFF_NAMES.search(line):
                problems.append(f"{path}: a clock-arrival procedure is left: {line.strip()}")
        result.append(line)
    return result


def write_handoff_sdc(path, cell, mode, corner, files, written, means, problems):
    """The hand-off SDC of one mode at one corner, from the source files
    and the constraints that the timer wrote after reading them."""
    words, found = references(written)
    variables, lines = {}, []
    for source in files:
        lines += inline(source, words, variables, found)
    if found:
        problems += found
        return
    header = [
        f"# {cell} hand-off constraints, mode {mode} at {corner} (ps, fF)",
        f"# generated by scripts/handoff.py from {' and '.join(files)}, with the final",
        f"# netlist and parasitics at {corner}. The port budgets of each clock count from the",
        "# register nearest the mean clock arrival at this corner:",
    ]
    for clock, clock_words in sorted(words.items()):
        pin = REFERENCE.search(clock_words)
        mean = f"mean arrival {float(means[clock]):.1f} ps" if clock in means else "no mean arrival"
        header.append(f"#   {clock}: {mean}, register {pin.group(1) if pin else 'none'}")
    footer = [
        "",
        "# The budgets count from a register's arrival on the built clock tree.",
        "set_propagated_clock [all_clocks]",
    ]
    text = "\n".join(header + [""] + lines + footer) + "\n"
    with open(path, "w") as handle:
        handle.write(re.sub(r"\n{3,}", "\n\n", text))


def resolve(level, cell, modes, netlist, spef, blocks, work, threads):
    """The hand-off SDC of every mode and corner of one level, written in
    work: the problems found and the files as (mode, corner, path)."""
    os.makedirs(work, exist_ok=True)
    block_libs = [os.path.join(folder, f"{name}_{suffix}.lib")
                  for name, folder in blocks for suffix in ("slow", "typical", "fast")]
    problems, written = [], []
    for mode, files in modes.items():
        missing = [path for path in [netlist, spef] + block_libs + files if not os.path.isfile(path)]
        if missing:
            problems.append(f"{level} {mode}: missing {', '.join(missing)}")
            continue

        # Each level is resolved once for both revisions, and again only
        # when one of its files changes, as a flow stage is.
        stamp = digest([netlist, spef, SESSION, __file__] + block_libs + sdc_closure(files), extra=f"{cell} {mode}")
        stamp_path = os.path.join(work, f"{level}_{mode}.stamp")
        names = [file_name(level, mode, corner) for corner in CORNERS]
        if read_text(stamp_path) == stamp and all(os.path.isfile(os.path.join(work, name)) for name in names):
            print(f"handoff: {level} {mode}: constraints up to date in {work}")
        else:
            jobs = []
            for corner in CORNERS:
                base = os.path.join(work, f"{level}_{mode}_{corner}")
                for stale in (stamp_path, base + ".timer.sdc", os.path.join(work, file_name(level, mode, corner))):
                    if os.path.isfile(stale):
                        os.remove(stale)
                jobs.append((corner, dict(role="resolve", corner=corner, cell=cell, netlist=netlist, spef=spef,
                                          blocks=blocks, sdc_files=files, log=base + ".log",
                                          write=base + ".timer.sdc")))
            found = []
            for corner, (code, text) in run_all(jobs, threads).items():
                base = os.path.join(work, f"{level}_{mode}_{corner}")
                if code != 0 or not os.path.isfile(base + ".timer.sdc"):
                    found.append(f"the timing session at {corner} failed, see {base}.log")
                    continue
                means = dict(re.findall(r"^handoff_sdc mean (\S+) (\S+)$", text, re.M))
                write_handoff_sdc(os.path.join(work, file_name(level, mode, corner)), cell, mode, corner,
                                  files, base + ".timer.sdc", means, found)
            if found:
                problems += [f"{level} {mode}: {problem}" for problem in found]
                continue
            with open(stamp_path, "w") as handle:
                handle.write(stamp + "\n")
            print(f"handoff: {level} {mode}: constraints resolved in {work}")

        written += [(mode, corner, os.path.join(work, name)) for corner, name in zip(CORNERS, names)]
    return problems, written


# the check

class Check:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL':6}{name}: {detail}")
        if not ok:
            self.failures += 1


def folder_levels(folder, report):
    """(level, cell, modes, netlist, spef, blocks) of each level of a hand-off folder."""
    levels = []
    verdicts = sorted(os.listdir(os.path.join(folder, "verdict"))) \
        if os.path.isdir(os.path.join(folder, "verdict")) else []
    if not verdicts:
        report.item(False, folder, "holds no verdict/*.json, so no level is known")
    for name in verdicts:
        with open(os.path.join(folder, "verdict", name)) as handle:
            verdict = json.load(handle)
        with open(verdict["configuration"], "rb") as handle:
            config = tomllib.load(handle)
        with open(config["design"]) as handle:
            cell = json.load(handle)["top"]
        modes = {mode["name"]: mode.get("sdc", []) for mode in config.get("mode", [])}
        blocks = [(macro["name"], os.path.join(folder, "lib"))
                  for macro in config.get("macro", []) if "gds" in macro]
        netlist = os.path.join(folder, "netlist", f"{cell}.v")
        spef = os.path.join(folder, "spef", f"{cell}.spef")
        levels.append((verdict["level"], cell, modes, netlist, spef, blocks, verdict.get("figures", {})))
    return levels


def check(folders, work, threads):
    report = Check()
    os.makedirs(work, exist_ok=True)
    jobs, cases, timed = [], [], {}
    for folder in folders:
        folder = folder.rstrip("/")
        revision = os.path.basename(folder)
        try:
            levels = folder_levels(folder, report)
        except (OSError, KeyError, ValueError) as error:
            report.item(False, revision, f"the levels of {folder} cannot be read: {error}")
            continue
        for level, cell, modes, netlist, spef, blocks, figures in levels:
            block_libs = [os.path.join(lib, f"{name}_{suffix}.lib")
                          for name, lib in blocks for suffix in ("slow", "typical", "fast")]
            missing = [path for path in [netlist, spef] + block_libs if not os.path.isfile(path)]
            if not modes:
                report.item(False, f"{revision} {level}", "its sign-off configuration lists no mode")
            for mode, sources in modes.items():
                missing_sources = [path for path in sources if not os.path.isfile(path)]
                for corner in CORNERS:
                    name = f"{revision} {level} {mode} {corner}"
                    handoff = os.path.join(folder, "constraints", file_name(level, mode, corner))
                    absent = missing + missing_sources + ([] if os.path.isfile(handoff) else [handoff])
                    if absent:
                        report.item(False, name, f"missing {', '.join(absent)}")
                        continue
                    with open(handoff) as handle:
                        text = handle.read()
                    leftovers = [line.strip() for line in text.splitlines()
                                 if not line.lstrip().startswith("#")
                                 and (SOURCE.match(line) or SIGNOFF_NAMES.search(line))]
                    if leftovers:
                        report.item(False, name, f"{handoff} still reads or calls: {leftovers[0]}")
                        continue
                    files = [netlist, spef] + block_libs
                    pair = []
                    for side, sdc_files in (("handoff", [handoff]), ("source", sources)):
                        key = digest(files + sdc_closure(sdc_files) + [SESSION], extra=f"{cell} {corner} {side}")
                        if key not in timed:
                            log = os.path.join(work, f"{revision}_{level}_{mode}_{corner}_{side}.log")
                            timed[key] = log
                            jobs.append((key, dict(role="time", corner=corner, cell=cell, netlist=netlist,
                                                   spef=spef, blocks=blocks, sdc_files=sdc_files, log=log,
                                                   propagate=side == "source")))
                        pair.append(key)
                    cases.append((name, handoff, pair, figures, mode, corner))

    total = len(jobs)
    print(f"INFO  {total} timing sessions, {threads} at a time, logs in {work}")
    results = run_all(jobs, threads)

    def figures_of(key):
        """(worst setup, worst hold, {port: (setup, hold)}) of a session, None if it gave none."""
        code, text = results[key]
        match = re.search(r"^handoff_sdc slack (\S+) (\S+)$", text, re.M)
        ports = {port: (setup, hold) for port, setup, hold
                 in re.findall(r"^handoff_sdc port (\S+) (\S+) (\S+)$", text, re.M)}
        if code != 0 or not match or not ports:
            return None
        try:
            ports = {port: tuple(None if value == "none" else float(value) for value in pair)
                     for port, pair in ports.items()}
            return float(match.group(1)), float(match.group(2)), ports
        except ValueError:
            return None

    def apart(first, second):
        if first is None or second is None:
            return 0.0 if first == second else float("inf")
        return abs(first - second)

    for name, handoff, (handoff_key, source_key), figures, mode, corner in cases:
        handoff_figures, source_figures = figures_of(handoff_key), figures_of(source_key)
        if handoff_figures is None or source_figures is None:
            logs = [timed[key] for key, found in ((handoff_key, handoff_figures), (source_key, source_figures))
                    if found is None]
            report.item(False, name, f"no slack from the session, see {' and '.join(logs)}")
            continue
        setup, hold, ports = handoff_figures
        source_setup, source_hold, source_ports = source_figures
        worst = max(apart(setup, source_setup), apart(hold, source_hold))
        detail = (f"setup {setup:+.3f} ps with the hand-off SDC, {source_setup:+.3f} ps with the source; "
                  f"hold {hold:+.3f} and {source_hold:+.3f} ps")
        signoff = [figures.get(f"{kind}_slack_{mode}_{corner}_ns") for kind in ("setup", "hold")]
        if None not in signoff:
            detail += f" (sign-off {signoff[0] * 1000:+.1f} and {signoff[1] * 1000:+.1f} ps)"

        # each data port's worst setup and hold slack
        port_gaps = {port: max(apart(ports.get(port, (None, None))[side], source_ports.get(port, (None, None))[side])
                               for side in (0, 1))
                     for port in set(ports) | set(source_ports)}
        widest = max(sorted(port_gaps), key=lambda port: port_gaps[port])
        if port_gaps[widest] == float("inf"):
            detail += f"; {len(port_gaps)} ports, {widest} timed with one SDC only"
        elif port_gaps[widest] == 0.0:
            detail += f"; {len(port_gaps)} ports, each the same"
        else:
            detail += f"; {len(port_gaps)} ports, at most {port_gaps[widest]:.3f} ps apart ({widest})"
        report.item(max(worst, port_gaps[widest]) <= TOLERANCE, name, detail)

    verdict = "FAIL" if report.failures or not cases else "PASS"
    print(f"CHECK {verdict} handoff-sdc")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folders", nargs="+", help="hand-off folders of the revisions")
    parser.add_argument("--work", default="build/handoff_work/check", help="session logs")
    parser.add_argument("--threads", type=int, default=3, help="sessions at a time")
    args = parser.parse_args()
    return check(args.folders, args.work, args.threads)


if __name__ == "__main__":
    sys.exit(main())
