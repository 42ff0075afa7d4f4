#!/usr/bin/env python3
# ============================================================================
# stage.py: reruns a flow stage when its inputs' content changes
# ============================================================================

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, command, variables):
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode())
    for name in sorted(variables):
        hasher.update(f"{name}={os.environ.get(name, '')}\n".encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", default="", help="comma-separated variables that the stage reads")
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit("stage.py: the command follows --")
    split = arguments.index("--")
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    missing = [path for path in options.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{options.name}: missing inputs {' '.join(missing)}")

    # Every checkout on the machine shares the build folder, so a stage holds
    # it alone from the hash of its inputs to its stamp.
    os.makedirs(options.build, exist_ok=True)
    lock = open(os.path.join(options.build, ".lock"), "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    stamp_dir = os.path.join(options.build, "stamps")
    log_dir = os.path.join(options.build, "logs")
    os.makedirs(stamp_dir, exist_ok=True)
    os.makedirs(log_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, options.name + ".sha256")

    variables = [name for name in options.env.split(",") if name] + ["TOOL_VERSIONS"]
    current = digest(options.inputs, command, variables)
    outputs_present = all(os.path.isfile(path) for path in options.outputs)
    if outputs_present and os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read().strip() == current:
                print(f"{options.name}: inputs unchanged, kept")
                return

    # The stamp goes first, so that a failed run is never taken as current.
    if os.path.isfile(stamp):
        os.remove(stamp)
    log_path = os.path.join(log_dir, options.name + ".log")
    print(f"{options.name}: running, log in {log_path}", flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
        status = process.wait()
    seconds = time.monotonic() - start
    with open(os.path.join(log_dir, options.name + ".time"), "w") as stream:
        stream.write(f"{seconds:.0f}\n")
    if status != 0:
        with open(log_path) as stream:
            tail = stream.readlines()[-20:]
        sys.stdout.write("".join(tail))
        sys.exit(f"{options.name}: failed after {seconds:.0f} s, exit {status}")
    missing = [path for path in options.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{options.name}: finished without {' '.join(missing)}")
    with open(stamp, "w") as stream:
        stream.write(current + "\n")
    print(f"{options.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
