#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from repair_cases import PERIODS
from repair_check import check

# the steps tried in order, and the width to which the first failing one is narrowed
STEPS = (80000, 90000, 100000, 120000, 150000, 200000)
WIDTH = 5000
ROUNDING = 1000

# Failures that say nothing about a loss end the search: the bench's watchdog, a crash, or a
# probe run that stopped early.
NO_VERDICT = (r"watchdog", r"the simulator exited", r"no verdict from the bench", r"ended without its summary",
              r"could not be judged")


def plan_lines(cases, name, stall, cycles):
    with open(os.path.join(cases, name, "plan.txt")) as handle:
        lines = handle.read().splitlines()
    return lines + [stall.format(cycles=cycles)]


# one stall of one stream at one period: passed, lost, or no verdict, with the run's line
def attempt(simulator, cases, folder, name, period, stall, cycles):
    label = "%s_%d_%s" % (name, cycles, period)
    plans = os.path.join(folder, "plans")
    os.makedirs(plans, exist_ok=True)
    plan = os.path.join(plans, label + ".txt")
    with open(plan, "w", newline="\n") as handle:
        handle.write("\n".join(plan_lines(cases, name, stall, cycles)) + "\n")
    run = {"name": label, "case": name, "period": period, "plan": plan, "mode": "replay"}
    _, passed, message, found, seconds = check(run, simulator, cases, os.path.join(folder, label))
    if passed:
        return "passed", message, found, seconds
    if any(re.search(pattern, message) for pattern in NO_VERDICT):
        return "no verdict", message, found, seconds
    return "lost", message, found, seconds


def search(simulator, cases, folder, name, period, stall):
    tried = []

    def run(cycles):
        outcome = attempt(simulator, cases, folder, name, period, stall, cycles)
        tried.append((cycles,) + outcome)
        return outcome[0]

    kept = None
    lost = None
    for cycles in STEPS:
        outcome = run(cycles)
        if outcome == "no verdict":
            return name, period, kept, None, tried
        if outcome == "lost":
            lost = cycles
            break
        kept = cycles
    if lost is None:
        return name, period, kept, None, tried

    # a loss at the first step is first bounded from below in steps of 20,000 cycles
    while kept is None:
        cycles = lost - 20000
        if cycles <= 0:
            return name, period, None, lost, tried
        outcome = run(cycles)
        if outcome == "no verdict":
            return name, period, None, lost, tried
        if outcome == "lost":
            lost = cycles
        else:
            kept = cycles

    while lost - kept > WIDTH:
        cycles = (kept + lost) // 2 // ROUNDING * ROUNDING
        outcome = run(cycles)
        if outcome == "no verdict":
            break
        if outcome == "lost":
            lost = cycles
        else:
            kept = cycles
    return name, period, kept, lost, tried


def cycles_text(cycles):
    return "none" if cycles is None else "{:,}".format(cycles)


def main():
    parser = argparse.ArgumentParser(description="the shortest single stall at which each stream loses something "
                                                 "silently, at each grade's clock period")
    parser.add_argument("--cases", required=True, help="folder written by repair_cases.py generate")
    parser.add_argument("--folder", required=True, help="folder for plans, logs and replays")
    parser.add_argument("--jobs", type=int, default=4, help="searches side by side, one simulator process each")
    parser.add_argument("--only", default="", help="streams whose name matches this expression")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- and the simulator's command with its files")
    arguments = parser.parse_args()
    simulator = arguments.simulator[1:] if arguments.simulator[:1] == ["--"] else arguments.simulator
    if not simulator:
        print("margin: no simulator command given")
        return 1
    cases = os.path.abspath(arguments.cases)
    with open(os.path.join(cases, "margins.json")) as handle:
        stalls = json.load(handle)

    start = time.time()
    searches = [(name, period) for name in stalls for period in PERIODS if re.search(arguments.only, name)]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(search, simulator, cases, arguments.folder, name, period, stalls[name])
                   for name, period in searches]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())

    order = {name: index for index, name in enumerate(stalls)}
    results.sort(key=lambda item: (order[item[0]], PERIODS.index(item[1])))
    for name, period, kept, lost, tried in results:
        for cycles, outcome, message, found, seconds in tried:
            print("margin: %-18s %-6s ns %7s cycles: %s, %s; %s (%d s)"
                  % (name, period, cycles_text(cycles), outcome, message, found, seconds))
    print("margin: stream             period  nothing lost  first loss")
    for name, period, kept, lost, tried in results:
        note = ""
        if tried and tried[-1][1] == "no verdict":
            note = "  (ended without a verdict at %s cycles)" % cycles_text(tried[-1][0])
        elif lost is None:
            note = "  (nothing lost at any step)"
        print("margin: %-18s %-6s  %12s  %10s%s" % (name, period, cycles_text(kept), cycles_text(lost), note))
    print("margin: %d searches in %d s" % (len(results), time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
