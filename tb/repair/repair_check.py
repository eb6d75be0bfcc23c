#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# the RTL that --faulty names: whether its runs without a failure line still run, and its name
FAULTY = {"unrepaired": (True, "the unrepaired RTL"), "release": (False, "the RTL of release 1.5")}


def simulate(simulator, run, cases, folder, name, probe=False):
    log = os.path.join(folder, name + ".log")
    skips = os.path.join(folder, name + ".skips")
    command = simulator + ["+test=repair", "+case=%s" % run["case"], "+cases=%s" % cases, "+plan=%s" % run["plan"],
                           "+skip_log=%s" % skips, "+record_log=%s" % os.path.join(folder, name + ".records"),
                           "+period_ns=%s" % run["period"]]
    if probe:
        command.append("+probe")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    return status, lines, skips


def first(lines, pattern):
    return next((line for line in lines if re.search(pattern, line)), None)


def figures(lines, expected_tracks=None, timed=None):
    found = []
    summary = first(lines, r"^REPAIR [0-9]+ SKIP records")
    match = re.match(r"REPAIR ([0-9]+) SKIP records for ([0-9]+) codewords, ([0-9]+) TRACK and ([0-9]+) REGION "
                     r"records, ([0-9]+) responses", summary or "")
    reads = {}
    for line in lines:
        read = re.match(r"REPAIR read (SKIPPED|BIST_STATUS|UNSATISFIED_1) ([0-9]+)", line)
        if read:
            reads.setdefault(read.group(1), []).append(read.group(2))
    if match:
        skips, codewords, tracks, regions, responses = (int(value) for value in match.groups())
        found.append("SKIP records %d for %d codewords" % (skips, codewords))
        if "SKIPPED" in reads:
            found.append("SKIPPED %s" % ",".join(reads.pop("SKIPPED")))
        found.append("records taken %d (TRACK %d%s, REGION %d), responses %d"
                     % (skips + tracks + regions, tracks, " of %d tracks" % expected_tracks if expected_tracks else "",
                        regions, responses))
    for name, values in reads.items():
        found.append("%s %s" % (name, ",".join(values)))
    latencies = {}
    for line in lines:
        latency = re.match(r"REPAIR response to (\S+) \(tag [0-9]+\) ([0-9]+) cycles after its packet", line)
        if latency and (timed is None or latency.group(1) in timed):
            latencies.setdefault(latency.group(1), []).append(latency.group(2))
    for name, values in latencies.items():
        found.append("%s answered after %s cycles" % (name, ",".join(values)))
    stall = first(lines, r"^REPAIR bm_ready low for")
    if stall and not stall.endswith(" 0 stalls"):
        found.append(stall[len("REPAIR "):])
    return ", ".join(found)


# a run passes when the bench's last lines hold BENCH PASS and no REPAIR FAIL was printed
def verdict(status, lines):
    failure = first(lines, r"^BENCH FAIL") or first(lines, r"^REPAIR FAIL")
    if failure:
        return False, failure
    if status != 0:
        return False, "the simulator exited with %d" % status
    if "BENCH PASS" not in [line.strip() for line in lines[-20:]]:
        return False, "no verdict from the bench"
    return True, "BENCH PASS"


def meta_value(cases, run, key):
    with open(os.path.join(cases, run["case"], "meta.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == [key]:
                return int(fields[1])
    return None


# A run in mode loss has the bench's verdict off, and the model judges its records.
def judge_losses(run, simulator, cases, folder, tracks):
    status, lines, _ = simulate(simulator, run, cases, folder, run["name"], probe=True)
    found = figures(lines, tracks, ("END_OF_SCAN",))
    if first(lines, r"^REPAIR [0-9]+ SKIP records") is None:
        return False, "the run ended without its summary (exit %d)" % status, found
    judgement = os.path.join(folder, run["name"] + "_losses.log")
    with open(judgement, "w") as handle:
        outcome = subprocess.call([sys.executable, os.path.join(HERE, "repair_cases.py"), "losses",
                                   os.path.join(cases, run["case"]), os.path.join(folder, run["name"] + ".records")],
                                  stdout=handle, stderr=subprocess.STDOUT)
    with open(judgement) as handle:
        judged = handle.read().splitlines()
    summary = first(judged, r"^lost ")
    found = ", ".join(item for item in (summary, found) if item)
    failure = first(judged, r"^error") or first(lines, r"^REPAIR FAIL")
    if failure:
        return False, failure, found
    if status != 0 or outcome != 0 or summary is None:
        return False, "the simulator exited with %d and the judgement with %d" % (status, outcome), found
    return True, "records hold what the losses leave", found


# A run in mode single is judged against the model's files. In modes replay and report a probe
# run gathers the SKIP records, the model replays the case with those codewords skipped, and a
# second run is judged against the replay; the figures are the probe's, which always runs to the
# end.
def check(run, simulator, cases, folder):
    start = time.time()
    os.makedirs(folder, exist_ok=True)
    notes = []
    tracks = meta_value(cases, run, "tracks")
    if run["mode"] == "loss":
        passed, message, found = judge_losses(run, simulator, cases, folder, tracks)
        return run, passed, message, found, time.time() - start
    if run["mode"] == "single":
        status, lines, skips = simulate(simulator, run, cases, folder, run["name"])
    else:
        status, probe_lines, probe_skips = simulate(simulator, run, cases, folder, run["name"] + "_probe", probe=True)
        found = figures(probe_lines, tracks)
        if first(probe_lines, r"^REPAIR [0-9]+ SKIP records") is None:
            return run, False, "the probe run ended without its summary (exit %d)" % status, "", time.time() - start
        replayed = os.path.join(folder, run["name"] + "_replay")
        with open(os.path.join(folder, run["name"] + "_replay.log"), "w") as handle:
            outcome = subprocess.call([sys.executable, os.path.join(HERE, "repair_cases.py"), "replay",
                                       os.path.join(cases, run["case"]), probe_skips,
                                       os.path.join(replayed, run["case"])], stdout=handle, stderr=subprocess.STDOUT)
        with open(os.path.join(folder, run["name"] + "_replay.log")) as handle:
            replay_lines = handle.read().splitlines()
        if outcome != 0:
            reason = first(replay_lines, r"^error") or "the model could not replay the SKIP records"
            return run, False, reason, found, time.time() - start
        status, lines, skips = simulate(simulator, run, replayed, folder, run["name"])
    passed, message = verdict(status, lines)
    if run["mode"] in ("replay", "report") and passed:
        with open(probe_skips) as before, open(skips) as after:
            if before.read() != after.read():
                notes.append("the SKIP records differ from the probe run's")
    if notes:
        passed = False
        message = "; ".join(notes)
    if run["mode"] == "single":
        found = figures(lines, tracks)
    return run, passed, message, found, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="runs the repair cases side by side and judges each")
    parser.add_argument("--cases", required=True, help="folder written by repair_cases.py generate")
    parser.add_argument("--folder", required=True, help="folder for logs and replays")
    parser.add_argument("--jobs", type=int, default=4, help="simulator processes at a time")
    parser.add_argument("--faulty", choices=sorted(FAULTY),
                        help="the RTL holds the faults: each run with a failure line for it must fail with that line")
    parser.add_argument("--only", default="", help="runs whose name matches this expression")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- and the simulator's command with its files")
    arguments = parser.parse_args()
    simulator = arguments.simulator[1:] if arguments.simulator[:1] == ["--"] else arguments.simulator
    if not simulator:
        print("check: FAIL  repair: no simulator command given")
        return 1
    with open(os.path.join(arguments.cases, "runs.json")) as handle:
        listed = [run for run in json.load(handle) if re.search(arguments.only, run["name"])
                  and (arguments.faulty is None or FAULTY[arguments.faulty][0] or run.get(arguments.faulty))]

    # the long runs first, so that the four processes finish together
    weight = {"single": 1, "replay": 2, "report": 2, "loss": 1}
    listed.sort(key=lambda run: -weight[run["mode"]] * os.path.getsize(os.path.join(arguments.cases, run["case"],
                                                                                   "stream.hex")))
    start = time.time()
    failed = 0
    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(check, run, simulator, os.path.abspath(arguments.cases),
                               os.path.join(arguments.folder, run["name"])): run for run in listed}
        for future in concurrent.futures.as_completed(futures):
            try:
                outcomes.append(future.result())
            except (OSError, ValueError) as error:
                outcomes.append((futures[future], False, "the run could not be judged: %s" % error, "", 0))

    for run, passed, message, found, seconds in sorted(outcomes, key=lambda item: (item[0]["item"], item[0]["name"])):
        detail = "%s%s (%d s)" % (message, "; " + found if found else "", seconds)
        name = "repair_%s" % run["name"]
        if run["mode"] == "report":
            print("check: note  %s: %s" % (name, detail))
        elif arguments.faulty and run.get(arguments.faulty):
            rtl = FAULTY[arguments.faulty][1]
            expected = re.search(run[arguments.faulty], message)
            for log in (run["name"] + ".log", run["name"] + "_probe.log", run["name"] + "_losses.log"):
                path = os.path.join(arguments.folder, run["name"], log)
                if not expected and os.path.exists(path):
                    with open(path, errors="replace") as handle:
                        expected = first(handle.read().splitlines(), run[arguments.faulty])
            if not passed and expected:
                print("check: pass  %s: failed on %s: %s" % (name, rtl, detail))
            else:
                failed += 1
                print("check: FAIL  %s: not failed as expected on %s: %s" % (name, rtl, detail))
        elif arguments.faulty:
            outcome = "passed" if passed else "failed"
            print("check: note  %s: %s on %s: %s" % (name, outcome, FAULTY[arguments.faulty][1], detail))
        elif passed:
            print("check: pass  %s: %s" % (name, detail))
        else:
            failed += 1
            print("check: FAIL  %s: %s" % (name, detail))
    print("check: %d failed of %d runs in %d s" % (failed, len(outcomes), time.time() - start))
    return 1 if failed or not outcomes else 0


if __name__ == "__main__":
    sys.exit(main())
