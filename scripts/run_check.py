#!/usr/bin/env python3

import argparse
import os
import pathlib
import signal
import subprocess
import sys
import time

LOG_LINES = 15


def append(report, lines):
    with report.open("a") as handle:
        handle.write("\n".join(lines) + "\n")


def require(args):
    missing = [path for path in args.files if not pathlib.Path(path).is_file()]
    if not missing:
        return 0
    append(args.out, [f"missing input: {path}" for path in missing] + ["FAIL"])
    print(args.out.read_text(), end="")
    return 1


def run(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if args.bench_report:
        args.bench_report.unlink(missing_ok=True)
    start = time.monotonic()
    with args.log.open("w") as log:
        try:
            # The step runs in a session of its own, so that a time-out also ends the processes it started.
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=args.timeout)
                reason = None if status == 0 else f"exit status {status}"
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                reason = f"time-out after {args.timeout} s"
        except OSError as error:
            reason = f"did not start: {error}"
    seconds = time.monotonic() - start

    body = []
    if args.bench_report:
        if args.bench_report.is_file():
            body = args.bench_report.read_text().splitlines()
        verdict = body.pop() if body else ""
        if reason is None and verdict != "PASS":
            reason = "the testbench wrote no PASS line" if body or verdict else "the testbench wrote no report"
    passed = reason is None

    lines = [args.label, "-" * len(args.label), ""] + body if args.bench_report else []
    if not passed:
        lines += ["", f"failed: {reason}, last lines of {args.log}:"]
        lines += ["  " + line for line in args.log.read_text(errors="replace").splitlines()[-LOG_LINES:]]
    lines += ([""] if lines else []) + [f"{args.label}: {'passed' if passed else 'failed'} in {seconds:.0f} s", ""]
    append(args.out, lines)
    return 0 if passed else 1


def verdict(args):
    # A miss whose key stands in the pending file is reported as such and does not fail the step.
    listed = False
    if args.failed and args.pending and args.key:
        rows = args.pending.read_text().splitlines() if args.pending.exists() else []
        listed = any(row.split() and row.split()[0] == args.key for row in rows)
    if args.failed == 0:
        append(args.out, ["PASS"])
    elif listed:
        append(args.out, [f"FAIL, listed in {args.pending} under {args.key}"])
    else:
        append(args.out, ["FAIL"])
    print(args.out.read_text(), end="")
    return 0 if args.failed == 0 or listed else 1


def main():
    parser = argparse.ArgumentParser(description="steps of a simulation check and its report")
    commands = parser.add_subparsers(dest="step", required=True)

    step = commands.add_parser("require", help="fail the report when an input file is missing")
    step.add_argument("--out", type=pathlib.Path, required=True)
    step.add_argument("files", nargs="*")
    step.set_defaults(action=require)

    step = commands.add_parser("run", help="run one step and add its section to the report")
    step.add_argument("--out", type=pathlib.Path, required=True)
    step.add_argument("--label", required=True)
    step.add_argument("--log", type=pathlib.Path, required=True)
    step.add_argument("--timeout", type=int, default=240, help="seconds")
    step.add_argument("--bench-report", type=pathlib.Path, help="file the testbench writes, ending in PASS or FAIL")
    step.add_argument("command", nargs=argparse.REMAINDER)
    step.set_defaults(action=run)

    step = commands.add_parser("verdict", help="end the report with PASS or FAIL")
    step.add_argument("--out", type=pathlib.Path, required=True)
    step.add_argument("--failed", type=int, required=True, help="number of failed steps")
    step.add_argument("--pending", type=pathlib.Path, help="pending file whose rows excuse a listed miss")
    step.add_argument("--key", help="the check's key in the pending file")
    step.set_defaults(action=verdict)

    args = parser.parse_args()
    sys.exit(args.action(args))


if __name__ == "__main__":
    main()
