#!/usr/bin/env python3
"""Runs the steps of a table as make targets, each once the steps it needs have ended, within a budget of cores and
memory."""

import argparse
import os
import shlex
import shutil
import signal
import subprocess
import sys
import time


class TableError(Exception):
    pass


class Step:
    def __init__(self, name, threads, memory, minutes, needs):
        self.name = name
        self.threads = threads
        self.memory = memory
        self.seconds = minutes * 60
        self.needs = needs
        self.process = None
        self.log = None
        self.start = None
        self.result = None


def read_table(text):
    steps = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 4:
            raise TableError(f"line {number} needs a step, its threads, its memory and its minutes: {line.strip()}")
        name, threads, memory, minutes, *needs = words
        try:
            threads, memory, minutes = int(threads), float(memory), float(minutes)
        except ValueError:
            raise TableError(f"line {number}: threads must be a whole number, memory a number of GB and minutes a "
                             f"number: {line.strip()}")
        if threads < 1 or memory < 0 or minutes <= 0:
            raise TableError(f"line {number}: {name} has {threads} threads, {memory:g} GB and {minutes:g} minutes")
        if name in steps:
            raise TableError(f"line {number}: {name} is listed twice")
        steps[name] = Step(name, threads, memory, minutes, needs)
    if not steps:
        raise TableError("the table lists no step")
    for step in steps.values():
        for need in step.needs:
            if need not in steps:
                raise TableError(f"{step.name} needs {need}, which the table does not list")
    # a cycle would leave its steps waiting for ever
    done = set()
    while len(done) < len(steps):
        free = [name for name, step in steps.items() if name not in done and all(need in done for need in step.needs)]
        if not free:
            raise TableError("these steps need each other: " + ", ".join(sorted(set(steps) - done)))
        done.update(free)
    return list(steps.values())


def ready_to_start(waiting, running, ended, cores, memory, now):
    """Steps go in the order of the table, each at the earliest time at which its threads and memory are free for
    its whole estimated run and its needs are estimated to have ended, after the steps above it have been given
    theirs. Those that can go now are started. A step with a need lower in the table is passed over until that
    need has started."""
    booked = [(now, max(step.start + step.seconds, now + 1), step.threads, step.memory) for step in running]

    def fits(start, step):
        end = start + step.seconds
        for moment in [start] + [first for first, last, *_ in booked if start < first < end]:
            threads = step.threads + sum(used for first, last, used, _ in booked if first <= moment < last)
            gigabytes = step.memory + sum(held for first, last, _, held in booked if first <= moment < last)
            if threads > cores or gigabytes > memory:
                return False
        return True

    finish = {step.name: max(step.start + step.seconds, now + 1) for step in running}
    chosen = []
    for step in waiting:
        if not all(need in ended or need in finish for need in step.needs):
            continue
        ready = max([now] + [finish[need] for need in step.needs if need not in ended])
        for start in sorted({ready} | {last for _, last, *_ in booked if last > ready}):
            if fits(start, step):
                break
        if start == now and all(need in ended for need in step.needs):
            chosen.append(step)
        booked.append((start, start + step.seconds, step.threads, step.memory))
        finish[step.name] = start + step.seconds
    return chosen


def command(make, name):
    """STEP runs as make STEP, and STEP@REVISION as make STEP REVISION=REVISION."""
    target, _, revision = name.partition("@")
    return make + ["--no-print-directory", target, f"REVISION={revision}"]


def clock(seconds):
    seconds = round(seconds)
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def threads_text(count):
    return f"{count} thread{'s' if count > 1 else ''}"


def tail(path, count):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    return "".join(f"    {line}\n" for line in lines[-count:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="environment variable that holds the step table")
    parser.add_argument("--logs", required=True, help="folder of the logs, emptied first")
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--memory", type=float, required=True, help="GB")
    parser.add_argument("--make", default="make", help="the make command")
    parser.add_argument("--tail", type=int, default=6, help="lines of each log to print when its step ends")
    parser.add_argument("--dry-run", action="store_true", help="list the steps and their commands, and run none")
    parser.add_argument("--name", default="signoff", help="the word that starts each line of the report")
    args = parser.parse_args()
    prefix = args.name

    try:
        if args.table not in os.environ:
            raise TableError(f"no step table in ${args.table}")
        steps = read_table(os.environ[args.table])
        for step in steps:
            if step.threads > args.cores:
                raise TableError(f"{step.name} takes {step.threads} threads, more than the {args.cores} cores allowed")
            if step.memory > args.memory:
                raise TableError(f"{step.name} takes {step.memory:g} GB, more than the {args.memory:g} GB allowed")
    except TableError as reason:
        print(f"{prefix}: step table: {reason}")
        return 2
    make = shlex.split(args.make)

    if args.dry_run:
        for step in steps:
            needs = ", ".join(step.needs) or "nothing"
            print(f"{step.name}: {threads_text(step.threads)}, {step.memory:g} GB, {step.seconds / 60:g} min, "
                  f"needs {needs}")
            print(f"    {shlex.join(command(make, step.name))}")
        return 0

    shutil.rmtree(args.logs, ignore_errors=True)
    os.makedirs(args.logs)
    results = os.path.join(args.logs, "results.tsv")
    schedule = os.path.join(args.logs, "schedule.tsv")
    with open(schedule, "w") as handle:
        handle.write("step\tresult\tstart\tend\tthreads\tmemory_gb\n")

    stopped = []
    signal.signal(signal.SIGINT, lambda number, frame: stopped.append(number))
    signal.signal(signal.SIGTERM, lambda number, frame: stopped.append(number))

    origin = time.monotonic()
    waiting = list(steps)
    running = []
    ended = set()
    print(f"{prefix}: {len(steps)} steps on {args.cores} cores and {args.memory:g} GB", flush=True)
    while (waiting or running) and not stopped:
        for step in ready_to_start(waiting, running, ended, args.cores, args.memory, time.monotonic() - origin):
            step.start = time.monotonic() - origin
            step.log = os.path.join(args.logs, f"{step.name}.log")
            with open(step.log, "w") as log:
                try:
                    step.process = subprocess.Popen(command(make, step.name), stdout=log, stderr=subprocess.STDOUT,
                                                    stdin=subprocess.DEVNULL, start_new_session=True)
                except OSError as error:
                    log.write(f"{prefix}: could not start {step.name}: {error}\n")
                    step.process = None
            waiting.remove(step)
            running.append(step)
            print(f"{prefix}: {step.name} starts at +{clock(step.start)} "
                  f"({threads_text(step.threads)}, {step.memory:g} GB)", flush=True)

        time.sleep(0.5)
        for step in list(running):
            status = step.process.poll() if step.process else 1
            if status is None:
                continue
            end = time.monotonic() - origin
            seconds = round(end - step.start)
            step.result = "pass" if status == 0 else "FAIL"
            running.remove(step)
            ended.add(step.name)
            with open(results, "a") as handle:
                handle.write(f"{step.name}\t{step.result}\t{seconds}\n")
            with open(schedule, "a") as handle:
                handle.write(f"{step.name}\t{step.result}\t{step.start:.1f}\t{end:.1f}\t{step.threads}\t"
                             f"{step.memory:g}\n")
            sys.stdout.write(tail(step.log, args.tail))
            print(f"{prefix}: {step.name} {step.result} in {seconds} s", flush=True)

    if stopped:
        for step in running:
            if step.process:
                try:
                    os.killpg(step.process.pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass
        for step in running:
            if step.process:
                try:
                    step.process.wait(timeout=30)
                except subprocess.TimeoutExpired:
                    os.killpg(step.process.pid, signal.SIGKILL)
        print(f"{prefix}: stopped at +{clock(time.monotonic() - origin)}", flush=True)
        print(f"{prefix}: cut short: {', '.join(step.name for step in running) or 'none'}")
        print(f"{prefix}: not started: {', '.join(step.name for step in waiting) or 'none'}")
        return 128 + stopped[0]

    wall = round(time.monotonic() - origin)
    failed = sum(1 for step in steps if step.result != "pass")
    summary = f"{prefix}: {len(steps)} steps, {failed} failed, wall time {wall // 3600} h {wall // 60 % 60:02d} min"
    with open(os.path.join(args.logs, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)
    print(f"{prefix}: logs, results.tsv and schedule.tsv in {args.logs}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
