#!/usr/bin/env python3
# Entry validity proofs

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

FORMAL = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(FORMAL)
RTL = os.path.join(PROJECT, "rtl")
MUTANT_PATCHES = os.path.join(PROJECT, "tools", "mutant_proofs")

PIPE_FILES = [
    "fmu_pkg.sv",
    "fmu_skid.sv",
    "fmu_intake.sv",
    "fmu_route.sv",
    "fmu_readback.sv",
    "fmu_merge.sv",
    "fmu_slot_table.sv",
    "fmu_update.sv",
    "fmu_clock_gate.sv",
    "fmu_pipe.sv",
]

ENTRIES = 512
SLOTS = 256

# Mutants, their patches and the validity bits that they may leave set
MUTANTS = {
    "m23": (os.path.join(MUTANT_PATCHES, "entry_322_held.patch"), [322]),
    "m106": (os.path.join(MUTANT_PATCHES, "group_19_tile_end.patch"), list(range(304, 320))),
    "m32": (os.path.join(MUTANT_PATCHES, "entry_101_lane1.patch"), [101]),
    "m507": (os.path.join(FORMAL, "entry_507_held.patch"), [507]),
    "all_ones": (os.path.join(FORMAL, "entry_valid_ones.patch"), list(range(ENTRIES))),
    "bad_322": (os.path.join(FORMAL, "entry_322_cleared.patch"), [322]),
}


LOG = []


def log(message):
    print(message, flush=True)
    for stream in LOG:
        stream.write(message + "\n")
        stream.flush()


def run(command, cwd=None):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        raise SystemExit("command failed: " + " ".join(command))
    return result.stdout


def source_list(directory, skip=()):
    return " ".join(os.path.join(directory, name) for name in PIPE_FILES if name not in skip)


# Copy the RTL and apply a mutation
def prepare_mutant(out, name, patch):
    folder = os.path.join(out, "sources", name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(RTL, os.path.join(folder, "rtl"))
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "-d", folder], stdin=stream, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        raise SystemExit("patch failed: " + patch)
    return os.path.join(folder, "rtl")


# Rename a merge stage, so that the miter's stand-in can take the name fmu_merge
def copy_merge(source, target, module):
    with open(source) as stream:
        text = stream.read()
    text, count = re.subn(r"^module fmu_merge$", "module " + module, text, flags=re.M)
    if count != 1:
        raise SystemExit("no merge module in " + source)
    with open(target, "w") as stream:
        stream.write(text)
    return target


def write_prepare_cut(out, gated_flops):
    path = os.path.join(out, "include", "prepare_cut_{}.ys".format(gated_flops))
    with open(os.path.join(FORMAL, "prepare_cut.ys")) as stream:
        text = stream.read()
    text = text.replace("@GATED_FLOPS@", str(gated_flops))
    text = text.replace("gated_flop.v", os.path.join(FORMAL, "gated_flop.v"))
    text = text.replace("clock_gate_enable.v", os.path.join(FORMAL, "clock_gate_enable.v"))
    with open(path, "w") as stream:
        stream.write(text)
    return path


def changed_expression(entries):
    if len(entries) == ENTRIES:
        return "~512'd0"
    return "|".join("(512'd1<<{})".format(entry) for entry in entries)


class Proof:
    def __init__(self, name, template, values, mode, depth, timeout, expected, counted=True):
        self.name = name
        self.template = template
        self.values = values
        self.mode = mode
        self.depth = depth
        self.timeout = timeout
        self.expected = expected
        self.counted = counted
        self.result = None
        self.seconds = 0.0
        self.detail = ""


def write_sby(proof, folder):
    with open(os.path.join(FORMAL, proof.template)) as stream:
        text = stream.read()
    values = dict(proof.values)
    values["FORMAL"] = FORMAL
    values["DEPTH"] = str(proof.depth)
    values["TIMEOUT"] = str(proof.timeout)
    for key, value in values.items():
        text = text.replace("@{}@".format(key), value)
    text = text.replace("mode prove", "mode " + proof.mode)
    path = os.path.join(folder, proof.name + ".sby")
    with open(path, "w") as stream:
        stream.write(text)
    return path


def run_proof(proof, folder):
    path = write_sby(proof, folder)
    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", path], cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=proof.timeout + 120)
        output = result.stdout
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + "\nDONE (TIMEOUT, rc=8)\n"
    proof.seconds = time.monotonic() - start
    with open(os.path.join(folder, proof.name + ".log"), "w") as stream:
        stream.write(output)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", output)
    proof.result = status[-1] if status else "ERROR"
    failed = re.findall(r"failed assertion (.*)", output)
    traces = re.findall(r"counterexample trace(?: \[\w+\])?: (\S+)", output)
    if proof.result == "FAIL" and not traces:
        proof.result = "FAIL without trace"
    if failed:
        proof.detail = failed[0].strip()
    if traces:
        proof.detail += " trace " + traces[0]
    return proof


def main():
    parser = argparse.ArgumentParser(description="Entry validity proofs of fmu_pipe")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "formal"))
    parser.add_argument("--jobs", type=int, default=2, help="proofs at a time, each with up to two solvers")
    parser.add_argument("--slots", default="0-255", help="slots of the invariant, as first-last")
    parser.add_argument("--only", default="", help="comma-separated name prefixes of the proofs to run")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    folder = os.path.join(out, "proofs")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    LOG.append(open(os.path.join(out, "run.log"), "w"))

    # Prepare sources
    log("prepare: mutant copies under " + os.path.join(out, "sources"))
    merges = os.path.join(out, "sources", "merge")
    os.makedirs(merges, exist_ok=True)
    original_merge = copy_merge(os.path.join(RTL, "fmu_merge.sv"), os.path.join(merges, "original_fmu_merge.sv"),
                                "original_fmu_merge")
    mutant_rtl = {}
    mutant_merge = {}
    for name, (patch, _) in MUTANTS.items():
        mutant_rtl[name] = prepare_mutant(out, name, patch)
        mutant_merge[name] = copy_merge(os.path.join(mutant_rtl[name], "fmu_merge.sv"),
                                        os.path.join(merges, name + "_fmu_merge.sv"), "mutant_fmu_merge")
    os.makedirs(os.path.join(out, "include"), exist_ok=True)
    cut_pipe = write_prepare_cut(out, 64)
    cut_miter = write_prepare_cut(out, 96)

    def miter(name, mode, depth, timeout, expected, counted=True):
        return Proof("miter_" + name, "validity_miter.sby", {
            "PIPE_SOURCES": source_list(RTL, skip=("fmu_merge.sv",)),
            "MERGE_SOURCES": original_merge + " " + mutant_merge[name],
            "CHANGED": changed_expression(MUTANTS[name][1]),
            "PREPARE_CUT": cut_miter,
        }, mode, depth, timeout, expected, counted)

    # List the proofs
    proofs = []
    first, last = (int(value) for value in arguments.slots.split("-"))
    for slot in range(first, last + 1):
        proofs.append(Proof("invariant_slot_{:03d}".format(slot), "validity_invariant.sby", {
            "PIPE_SOURCES": source_list(RTL),
            "DEFINES": "-D POSITION_ZERO_EXEMPT -D FIRST_SLOT={0} -D LAST_SLOT={0}".format(slot),
            "PREPARE_CUT": cut_pipe,
        }, "prove", 1, 600, "PASS"))
    for name in ("m23", "m106", "m32", "m507"):
        proofs.append(miter(name, "prove", 1, 1800, "PASS"))
    proofs.append(Proof("bad_322_invariant", "validity_invariant.sby", {
        "PIPE_SOURCES": source_list(mutant_rtl["bad_322"]),
        "DEFINES": "-D POSITION_ZERO_EXEMPT",
        "PREPARE_CUT": cut_pipe,
    }, "bmc", 14, 1200, "FAIL"))
    proofs.append(miter("bad_322", "bmc", 14, 1200, "FAIL"))

    # Report-only runs: the invariant without the position 0 exemption, and the
    # mutant whose validity bits are all set
    proofs.append(Proof("stated_invariant_slot_001", "validity_invariant.sby", {
        "PIPE_SOURCES": source_list(RTL),
        "DEFINES": "-D FIRST_SLOT=1 -D LAST_SLOT=1",
        "PREPARE_CUT": cut_pipe,
    }, "prove", 1, 600, "UNKNOWN", counted=False))
    proofs.append(miter("all_ones", "prove", 1, 1800, "UNKNOWN", counted=False))

    if arguments.only:
        prefixes = arguments.only.split(",")
        proofs = [proof for proof in proofs if any(proof.name.startswith(prefix) for prefix in prefixes)]

    # Run them, longest first
    proofs.sort(key=lambda proof: -proof.timeout)
    log("run: {} proofs, {} at a time".format(len(proofs), arguments.jobs))
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_proof, proof, folder) for proof in proofs]
        for future in concurrent.futures.as_completed(futures):
            proof = future.result()
            mark = "ok" if proof.result == proof.expected else "MISS"
            log("{:<28} {:<8} expected {:<8} {:7.1f} s  {}  {}".format(
                proof.name, proof.result, proof.expected, proof.seconds, mark, proof.detail))

    # Write the results table
    proofs.sort(key=lambda proof: proof.name)
    table = os.path.join(out, "results.txt")
    with open(table, "w") as stream:
        stream.write("{:<28} {:<14} {:>5} {:>9} {:<10} {:<10} {}\n".format(
            "proof", "engine", "depth", "seconds", "result", "expected", "counted"))
        for proof in proofs:
            stream.write("{:<28} {:<14} {:>5} {:>9.1f} {:<10} {:<10} {}\n".format(
                proof.name, "smtbmc yices", proof.depth, proof.seconds, proof.result, proof.expected,
                "yes" if proof.counted else "no"))
    misses = [proof for proof in proofs if proof.counted and proof.result != proof.expected]
    log("done: {:.0f} s, results in {}".format(time.monotonic() - start, table))
    for proof in misses:
        log("miss: {} gave {}, expected {}".format(proof.name, proof.result, proof.expected))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
