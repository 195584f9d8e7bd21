# Common routines of the check scripts

import os
import shlex
import subprocess
import sys
import time


class CheckError(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def ok(self, text):
        self.say(f"ok   {text}")

    def fail(self, text):
        self.failures.append(text)
        self.say(f"FAIL {text}")

    def finish(self, subject):
        if self.failures:
            self.say(f"FAIL {subject}, {len(self.failures)} faults")
            return 1
        self.say(f"PASS {subject}")
        return 0


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path or '(none given)'} is missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is empty")
    return path


def run_logged(check, command, log_path, timeout_s, cwd=None):
    """Run a command line, keep its output in a log, and return its exit code and lines."""
    words = shlex.split(command) if isinstance(command, str) else list(command)
    if not words:
        raise CheckError("no command given")
    check.say(f"running {os.path.basename(words[0])}, log in {log_path}")
    started = time.monotonic()
    try:
        result = subprocess.run(words, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout_s)
    except FileNotFoundError:
        raise CheckError(f"command {words[0]} not found")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log_path, "w") as log:
            log.write(output)
        raise CheckError(f"{os.path.basename(words[0])} timed out after {timeout_s} s")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    check.say(f"{os.path.basename(words[0])} ended with exit {result.returncode} after "
              f"{time.monotonic() - started:.0f} s")
    return result.returncode, result.stdout.splitlines()


def main_guard(name, body):
    """Run a check body and turn any setup fault into a FAIL line and exit 1."""
    check = Check(name)
    try:
        code = body(check)
    except CheckError as error:
        check.fail(str(error))
        code = check.finish("check could not run")
    sys.exit(code)
