# Shared run and verdict steps of the checks

import os
import re
import subprocess
import sys
import threading
import time


class RunError(Exception):
    pass


class Check:
    def __init__(self, tag):
        self.tag = tag
        self.items = []
        self.started = time.time()
        self.lock = threading.Lock()

    def say(self, text):
        with self.lock:
            print(f"{self.tag}: {text}", flush=True)

    def item(self, name, passed, detail):
        self.items.append((name, passed))
        self.say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def require(self, *paths):
        missing = [str(path) for path in paths if not path or not os.path.isfile(path)]
        if missing:
            raise RunError(f"missing input {', '.join(missing)}")

    def run(self, command, log_path, patterns, env=None, timeout=3600, label=""):
        """Run a tool, echo its progress, and parse every line it tags.

        Each tagged line must match one of the patterns, given as a dict of
        name to regular expression. Returns a list of (name, match) in the
        order printed. A non-zero exit, a signal, a time-out, an error line
        or a line that no pattern reads is a run failure.
        """
        self.say(f"running {os.path.basename(command[0])}{' for ' + label if label else ''}, log {log_path}")
        prefix = f"{self.tag}: "
        parsed = []
        unread = []
        errors = []
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=dict(os.environ, **(env or {})), errors="replace")
            # Kill the tool at the time-out, even while it prints nothing
            timer = threading.Timer(timeout, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                if re.match(r"^(Error|\[ERROR)", line):
                    errors.append(line)
                if not line.startswith(prefix):
                    continue
                payload = line[len(prefix):]
                if payload.startswith("progress "):
                    self.say(payload)
                    continue
                for name, pattern in patterns.items():
                    match = re.fullmatch(pattern, payload)
                    if match:
                        parsed.append((name, match))
                        break
                else:
                    unread.append(payload)
            code = process.wait()
            timed_out = not timer.is_alive()
            timer.cancel()
        if timed_out:
            raise RunError(f"time-out after {timeout} s")
        if errors:
            raise RunError(f"tool error: {errors[0]}")
        if code != 0:
            raise RunError(f"{command[0]} exited with {code}" + (" (killed by a signal)" if code < 0 or code > 128 else ""))
        if unread:
            raise RunError(f"unparsed report line: {unread[0]}")
        if not any(name == "end" for name, _ in parsed):
            raise RunError("the report has no end line")
        return parsed

    def finish(self, expect_fail=None, error=None):
        if error is not None:
            self.item("run", False, f"{type(error).__name__}: {error}")
        failed = [name for name, passed in self.items if not passed]
        minutes = (time.time() - self.started) / 60
        self.say(f"{len(self.items) - len(failed)} of {len(self.items)} checks passed in {minutes:.1f} min")
        if expect_fail:
            missed = [name for name in expect_fail if name not in failed]
            if not missed and "run" not in failed:
                self.say(f"{', '.join(expect_fail)} failed as expected")
                sys.exit(0)
            self.say(f"expected {', '.join(missed or expect_fail)} to fail")
            sys.exit(1)
        if not self.items:
            self.say("nothing was checked")
            sys.exit(1)
        self.say("PASS" if not failed else f"FAIL: {', '.join(failed)}")
        sys.exit(1 if failed else 0)
