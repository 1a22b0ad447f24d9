import os
import shlex
import subprocess
import sys


def setting(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"FAIL {name} is not set; run the checks through make")
    return value


def simulate(top, sources, libraries, include_dirs, log_path, timeout_s, seed=1, plusargs=()):
    """Return (exit status, log text); the status is 'timeout' when the limit is hit."""
    command = shlex.split(setting("CHECKS_SIM"))
    command += [setting("CHECKS_SIM_TOP"), top, setting("CHECKS_SIM_SEED"), str(seed)]
    for folder in include_dirs:
        command += [setting("CHECKS_SIM_INCLUDE"), folder]
    for library in libraries:
        command += [setting("CHECKS_SIM_LIBRARY"), library]
    command += list(sources) + list(plusargs)

    missing = [path for path in list(sources) + list(libraries) if not os.path.isfile(path)]
    if missing:
        return "missing", "missing input: " + " ".join(missing)

    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            log.write(f"cannot start the simulator: {error}\n")
            status = "crash"
    with open(log_path, errors="replace") as log:
        return status, log.read()


def model_files(build_dir):
    """Cell and memory models for a netlist or RTL run, as listed by the models step."""
    listing = os.path.join(build_dir, "models", "models.list")
    if not os.path.isfile(listing):
        sys.exit(f"FAIL missing model list {listing}")
    with open(listing) as handle:
        return [line.strip() for line in handle if line.strip()]


def first_error(log, status):
    """The first error line of a simulator log, or how the run ended."""
    if status == "missing":
        return log
    if status == "timeout":
        return "simulation timed out"
    for line in log.splitlines():
        if "error" in line.lower() or "fatal" in line.lower():
            return line.strip()
    return f"simulator ended with {status}, no result line"
