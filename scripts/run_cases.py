#!/usr/bin/env python3
"""Target check self-test."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib


def expand(word):
    """Substitute ${NAME} from the environment, failing on an unset name."""
    def value(match):
        name = match.group(1)
        if name not in os.environ:
            raise KeyError(name)
        return os.environ[name]
    return re.sub(r"\$\{(\w+)\}", value, word)


def run_case(folder, base, case, timeout, log_dir):
    name = case["name"]
    expect = case["expect"]
    try:
        command = [expand(word) for word in base + case.get("args", [])]
    except KeyError as error:
        return False, f"variable {error} is not set"
    log_path = os.path.join(log_dir, f"{os.path.basename(folder)}_{name}.log")
    print(f"--- {os.path.basename(folder)}/{name}: expect {expect}", flush=True)

    # build the case's input first, where it has a step for that
    for step in case.get("prepare", []):
        try:
            step = [expand(word) for word in step]
        except KeyError as error:
            return False, f"variable {error} is not set"
        print(f"    prepare: {shlex.join(step)}", flush=True)
        try:
            prepared = subprocess.run(step, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                      timeout=timeout)
        except (subprocess.TimeoutExpired, OSError) as error:
            return False, f"cannot prepare the case: {error}"
        if prepared.returncode != 0:
            print(prepared.stdout[-2000:])
            return False, f"preparing the case failed (exit {prepared.returncode})"
    print(f"    {shlex.join(command)}", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"timed out after {timeout} s"
    except OSError as error:
        return False, f"cannot run: {error}"
    with open(log_path, "w") as log:
        log.write(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if re.search(r"\b(PASS|FAIL)\b", line)]
    last = verdicts[-1] if verdicts else "(no PASS or FAIL line)"
    if expect == "pass":
        ok = result.returncode == 0 and re.search(r"\bPASS\b", last) is not None and "FAIL" not in last
        return ok, f"exit {result.returncode}, {last.strip()}"
    if result.returncode == 0:
        return False, f"passed, but should have failed: {last.strip()}"
    if not re.search(r"\bFAIL\b", last):
        return False, f"exit {result.returncode} without a FAIL line, log {log_path}"
    if not re.search(case["says"], result.stdout, re.M):
        return False, f"failed, but not with /{case['says']}/: {last.strip()}, log {log_path}"
    return True, f"failed as expected (/{case['says']}/)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="case folders, each with cases.toml")
    parser.add_argument("--logs", required=True, help="folder for the logs of each case")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.makedirs(options.logs, exist_ok=True)

    failed = []
    count = 0
    for folder in options.folders:
        path = os.path.join(folder, "cases.toml")
        try:
            with open(path, "rb") as handle:
                cases = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"--- {folder}: cannot read {path}: {error}")
            failed.append(folder)
            continue
        if not cases.get("case"):
            print(f"--- {folder}: no cases")
            failed.append(folder)
            continue
        for case in cases["case"]:
            count += 1
            if case.get("expect") not in ("pass", "fail") or (case["expect"] == "fail" and not case.get("says")):
                ok, text = False, "a case needs expect = pass, or expect = fail with says"
            else:
                ok, text = run_case(folder, cases.get("base", []), case, options.timeout, options.logs)
            print(f"--- {os.path.basename(folder)}/{case.get('name')}: {'as expected' if ok else 'NOT as expected'}, {text}",
                  flush=True)
            if not ok:
                failed.append(f"{os.path.basename(folder)}/{case.get('name')}")
    if failed:
        print(f"target check self-test: FAIL ({len(failed)} of {count} cases: {', '.join(failed)})")
        return 1
    print(f"target check self-test: PASS ({count} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
