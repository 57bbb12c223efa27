# ============================================================================
# simulation_run.py  Exit status and log of one simulator run
# ============================================================================


def read_run(status_path, log_path):
    """Faults of a run that did not end cleanly, and the lines of its log."""
    faults = []
    try:
        with open(status_path) as handle:
            status = handle.read().strip()
    except OSError:
        status = "missing"
    if status != "0":
        faults.append(f"the simulator ended with status {status}")
    try:
        with open(log_path, errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError:
        log = []
        faults.append("no simulation log")
    return faults, log
