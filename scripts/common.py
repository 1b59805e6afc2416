import os
import subprocess
import sys


def finish(name, failures):
    if failures:
        print(f"FAIL {name}: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        sys.exit(1)
    print(f"PASS {name}")
    sys.exit(0)


def fail(name, reason):
    print(f"FAIL {name}: {reason}")
    sys.exit(1)


def simulate(hook, top, files, plusargs, folder, timeout):
    """Run the simulator hook and return its exit code and output lines; the full log stays in the folder."""
    file_list = os.path.abspath(os.path.join(folder, "files.f"))
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log_path = os.path.abspath(os.path.join(folder, "simulation.log"))
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([hook, top, file_list] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=folder)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log_path, errors="replace") as log:
        return code, log.read().splitlines()
