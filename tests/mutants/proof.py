"""Shared steps of the mutant proofs: copies of the RTL with shadow logic, and the prover run."""

import os
import re
import shutil
import signal
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class Failure(Exception):
    pass


def rtl(name):
    path = os.path.join(ROOT, "rtl", name)
    with open(path) as handle:
        return path, handle.read()


def check_lines(path, text, pattern, expected):
    """Stops when the lines that match pattern are no longer the ones the argument rests on."""
    named = [line.strip() for line in text.splitlines() if re.search(pattern, line)]
    if sorted(named) != sorted(expected):
        missing = sorted(set(expected) - set(named))
        added = sorted(set(named) - set(expected))
        raise Failure(f"the lines of {path} that the proof rests on have changed (missing {missing}, new {added}); "
                      "the proof must be revised")


def replace_once(path, text, old, new, what):
    if text.count(old) != 1:
        raise Failure(f"{what} not found once in {path}; the proof must be revised")
    return text.replace(old, new)


def before_end(path, text, added):
    if not text.rstrip().endswith("endmodule"):
        raise Failure(f"{path} does not end with its module")
    return text.rstrip()[:-len("endmodule")] + added + "\nendmodule\n"


def prove(name, files, top, note="", mode="prove", engine="abc pdr", multiclock=False, depth=20, timeout=300,
          script=None):
    """Writes the files and runs the prover: 0 on PASS, 1 on FAIL, 2 when it gives no verdict.

    script, when given, replaces the job's reading of the files and its prep."""
    work = os.path.join(ROOT, "build", "mutants", name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for file_name, text in files.items():
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write(text)

    job = f"[options]\nmode {mode}\ndepth {depth}\n"
    if multiclock:
        # the prover's trace of a multiclock model does not replay, so a failure is reported without one
        job += "multiclock on\naigsmt none\n"
    job += f"\n[engines]\n{engine}\n\n[script]\n"
    if script is None:
        script = [f"read -formal {file_name}" for file_name in files] + [f"prep -top {top}"]
    job += "".join(f"{line}\n" for line in script)
    job += "\n[files]\n" + "".join(f"{file_name}\n" for file_name in files)
    with open(os.path.join(work, f"{name}.sby"), "w") as handle:
        handle.write(job)

    # the prover runs in its own process group, so that a time-out ends all of it
    process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        output += f"\ntimed out after {timeout} s\n"
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)
    status = os.path.join(work, name, "status")
    verdict = open(status).read().split()[0] if os.path.exists(status) else "ERROR"
    print(f"{name}{note}: {verdict}, log in {work}/sby.log")
    if verdict == "PASS" and process.returncode == 0:
        return 0
    return 1 if verdict == "FAIL" else 2


# the core registers' ports that a bus-side harness leaves open or ties off,
# after its own connections; the harness text holds CORE_TIES in their place
CORE_TIES = """    .event_result_toggle(),
    .event_skip_toggle(),
    .event_drop_toggle(),
    .cfg_enable(),
    .cfg_map_ready(),
    .cfg_vessel_threshold(),
    .cfg_window_x(),
    .cfg_window_y(),
    .cfg_max_distance(),
    .cfg_tolerance(),
    .cfg_seed(),
    .phase_detecting(phase_detecting),
    .phase_matching(phase_matching),
    .phase_ransac(phase_ransac),
    .xf_valid(xf_valid),
    .frame_registered(1'b0),
    .registered_keypoints(9'd0),
    .registered_matches(9'd0),
    .frame_skipped_bad(1'b0),
    .frame_skipped_overrun(1'b0),
    .result_valid(1'b0),
    .result_a(24'd0),
    .result_b(24'd0),
    .result_c(24'd0),
    .result_d(24'd0),
    .result_e(24'd0),
    .result_f(24'd0),
    .result_inliers(9'd0),
    .result_dropped(1'b0),
    .bus_rm_enable(),
    .bus_rm_write(),
    .bus_rm_index(),
    .bus_rm_word(),
    .bus_rm_write_data(),
    .bus_rm_read_data(bus_rm_read_data),
    .bus_kt_read(),
    .bus_kt_index(),
    .bus_kt_grant(bus_kt_grant),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1)
"""
