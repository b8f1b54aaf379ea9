#!/usr/bin/env python3
# Route stage and flush request miters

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

BLOCK_FILES = PIPE_FILES + [
    "fmu_pq_pkg.sv",
    "fmu_reset.sv",
    "fmu_clock_div.sv",
    "fmu_pending.sv",
    "fmu_pq_bank.sv",
    "fmu_retire.sv",
    "fmu_dispatch.sv",
    "fmu_counters.sv",
    "fmu_axi_slave.sv",
    "fmu_config.sv",
    "fmu.sv",
]

SCOREBOARD_MODEL = os.path.join(FORMAL, "route_scoreboard_model.sv")
PENDING_MODEL = os.path.join(FORMAL, "flush_pending_model.sv")

# Levels: the miter, the module that it doubles, the mutated modules and the models
LEVELS = {
    "pipe": {
        "miter": "route_miter",
        "source": os.path.join(FORMAL, "route_miter.sv"),
        "top": "fmu_pipe",
        "files": PIPE_FILES,
        "renamed": ["fmu_pipe", "fmu_route"],
        "models": [SCOREBOARD_MODEL],
    },
    "block": {
        "miter": "flush_miter",
        "source": os.path.join(FORMAL, "flush_miter.sv"),
        "top": "fmu",
        "files": BLOCK_FILES,
        "renamed": ["fmu"],
        "models": [SCOREBOARD_MODEL, PENDING_MODEL],
    },
}

# Mutants: level, patch, mutated file, defines and the flops that the relations cover
MUTANTS = {
    "bank0_lane2": ("pipe", "route_bank0_lane2.patch", "fmu_route.sv", ["BANK_READS"],
                    ["u_route.read_enable", "u_route.read_address", "u_readback.held", "u_readback.merge_entry",
                     "g_bank[0].u_ram.read_data", "g_bank[1].u_ram.read_data", "g_bank[2].u_ram.read_data",
                     "g_bank[3].u_ram.read_data"]),
    "bank2_enable": ("pipe", "route_bank2_enable.patch", "fmu_route.sv", ["BANK_READS"],
                     ["u_route.read_enable", "u_route.read_address", "u_readback.held", "u_readback.merge_entry",
                      "g_bank[0].u_ram.read_data", "g_bank[1].u_ram.read_data", "g_bank[2].u_ram.read_data",
                      "g_bank[3].u_ram.read_data"]),
    "end_reset": ("pipe", "route_end_reset.patch", "fmu_route.sv", ["END_RESET"],
                  ["u_route.route_end_before", "u_readback.read_end_before"]),
    "take_hold": ("block", "flush_take_hold.patch", "fmu.sv", ["RESET_LENGTH_RULE", "POWER_UP_RULE"],
                  ["u_pipe.u_slot_table.flush_waiting"]),
    "bank1_address": ("pipe", "route_bank1_address.patch", "fmu_route.sv", [], []),
    "valid_reset": ("pipe", "route_valid_reset.patch", "fmu_route.sv", [], []),
    "take_hold_short_reset": ("block", "flush_take_hold.patch", "fmu.sv", ["POWER_UP_RULE"], []),
    "take_hold_power_up": ("block", "flush_take_hold.patch", "fmu.sv", ["RESET_LENGTH_RULE"], []),
}

# Proofs: name, mutant, mode, depth, time limit in seconds and the expected result.
# The controls run without the flop comparisons, so their traces end on a port.
PROOFS = [
    ("d_seed4_m30", "bank0_lane2", "prove", "smtbmc yices", 1, 1200, "PASS"),
    ("d_seed5_m4", "bank2_enable", "prove", "smtbmc yices", 1, 1200, "PASS"),
    ("e_seed6_m1", "end_reset", "prove", "smtbmc yices", 1, 1200, "PASS"),
    ("c_seed3_m17", "take_hold", "prove", "smtbmc yices", 1, 1800, "PASS"),
    ("control_d_bank1_address", "bank1_address", "bmc", "abc bmc3", 16, 900, "FAIL"),
    ("control_e_valid_reset", "valid_reset", "bmc", "abc bmc3", 12, 900, "FAIL"),
    ("control_c_short_reset", "take_hold_short_reset", "bmc", "abc bmc3", 16, 900, "FAIL"),
    ("control_c_power_up", "take_hold_power_up", "bmc", "abc bmc3", 10, 900, "FAIL"),
]

LOG = []


def log(message):
    print(message, flush=True)
    for stream in LOG:
        stream.write(message + "\n")
        stream.flush()


def run(command, cwd=None, timeout=None):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=timeout)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        raise SystemExit("command failed: " + " ".join(command))
    return result.stdout


# Copy the RTL, apply a mutation and rename the modules that differ
def prepare_mutant(out, name, level, patch, mutated):
    folder = os.path.join(out, "sources", name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(RTL, os.path.join(folder, "rtl"))
    with open(os.path.join(FORMAL, patch)) as stream:
        result = subprocess.run(["patch", "-p1", "-d", folder], stdin=stream, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        raise SystemExit("patch failed: " + patch)
    renamed = LEVELS[level]["renamed"]
    files = []
    for module in renamed:
        with open(os.path.join(folder, "rtl", module + ".sv")) as stream:
            text = stream.read()
        text, count = re.subn(r"^module {}$".format(module), "module mutant_" + module, text, flags=re.M)
        if count != 1:
            raise SystemExit("no module {} in {}".format(module, name))
        for inner in renamed:
            if inner != module:
                text = re.sub(r"^(\s*){}(\s+u_)".format(inner), r"\1mutant_{}\2".format(inner), text, flags=re.M)
        path = os.path.join(folder, "mutant_" + module + ".sv")
        with open(path, "w") as stream:
            stream.write(text)
        files.append(path)
    if mutated.replace(".sv", "") not in renamed:
        raise SystemExit("mutated file {} is not renamed".format(mutated))
    return files


# List the flops of the doubled module and count those behind clock gates
def list_flops(out, level):
    setting = LEVELS[level]
    folder = os.path.join(out, "flops")
    os.makedirs(folder, exist_ok=True)
    sources = " ".join(os.path.join(RTL, name) for name in setting["files"]) + " " + " ".join(setting["models"])
    script = os.path.join(folder, level + ".ys")
    with open(script, "w") as stream:
        stream.write("read_verilog -lib {}/clock_gate_box.v\n".format(FORMAL))
        stream.write("read_slang {} --top {} --no-implicit-memories\n".format(sources, setting["top"]))
        stream.write("hierarchy -top {}\nproc\nflatten\n".format(setting["top"]))
        stream.write("select -list t:$*dff* t:$ff t:$*dlatch*\n")
        stream.write("opt_clean\n")
        stream.write("select -set gated t:ICGx1_ASAP7_75t_R %co:+[GCLK] %co:+[CLK] t:$dff %i\n")
        stream.write("select -count @gated\n")
    output = run(["yosys", "-q", "-l", os.path.join(folder, level + ".log"), script], timeout=900)
    with open(os.path.join(folder, level + ".log")) as stream:
        text = stream.read()
    names = sorted(set(re.findall(r"^{}/\$driver\$(\S+?)(?:\$\d+)?$".format(setting["top"]), text, flags=re.M)))
    gated = re.findall(r"(\d+) objects", text)
    if not names or not gated:
        raise SystemExit("no flops listed for " + level)
    with open(os.path.join(folder, level + ".txt"), "w") as stream:
        stream.write("\n".join(names) + "\n")
    return names, int(gated[-1])


# Write the power-up and flop comparison includes of one proof
def write_includes(folder, names, related):
    with open(os.path.join(folder, "power_up.svh"), "w") as stream:
        stream.write("always_comb begin\n  if (cycle == 3'd0) begin\n")
        for name in names:
            stream.write("    assume (u_original.{0} == u_mutant.{0});\n".format(name))
        stream.write("  end\nend\n")
    compared = [name for name in names if not any(name.startswith(prefix) for prefix in related)]
    with open(os.path.join(folder, "state.svh"), "w") as stream:
        stream.write("always_comb begin\n")
        for name in compared:
            stream.write("  assert (u_original.{0} == u_mutant.{0});\n".format(name))
        stream.write("end\n")
    return len(compared)


def write_cut(folder, gated):
    with open(os.path.join(FORMAL, "prepare_cut.ys")) as stream:
        text = stream.read()
    text = text.replace("@GATED_FLOPS@", str(gated))
    text = text.replace("gated_flop.v", os.path.join(FORMAL, "gated_flop.v"))
    text = text.replace("clock_gate_enable.v", os.path.join(FORMAL, "clock_gate_enable.v"))
    path = os.path.join(folder, "prepare_cut.ys")
    with open(path, "w") as stream:
        stream.write(text)
    return path


class Proof:
    def __init__(self, name, mutant, mode, engine, depth, timeout, expected):
        self.name = name
        self.mutant = mutant
        self.mode = mode
        self.engine = engine
        self.depth = depth
        self.timeout = timeout
        self.expected = expected
        self.result = None
        self.seconds = 0.0
        self.detail = ""


def write_sby(proof, folder, sources, level, defines, cut):
    setting = LEVELS[level]
    define_options = " ".join("-D " + define for define in defines)
    with open(os.path.join(folder, proof.name + ".sby"), "w") as stream:
        stream.write("[options]\nmode {}\ndepth {}\ntimeout {}\n\n".format(proof.mode, proof.depth, proof.timeout))
        stream.write("[engines]\n{}\n\n".format(proof.engine))
        stream.write("[script]\n")
        stream.write("read_verilog -lib {}/clock_gate_box.v\n".format(FORMAL))
        stream.write("read_slang {} {} --top {} --no-implicit-memories -I {} {}\n".format(
            sources, setting["source"], setting["miter"], folder, define_options))
        stream.write("hierarchy -top {}\nproc\nflatten\n".format(setting["miter"]))
        stream.write("script {}\n".format(cut))
        stream.write("prep -top {}\n".format(setting["miter"]))
    return os.path.join(folder, proof.name + ".sby")


def run_proof(proof, path, folder):
    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", path], cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=proof.timeout + 300)
        output = result.stdout
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nDONE (TIMEOUT, rc=8)\n"
    proof.seconds = time.monotonic() - start
    with open(os.path.join(folder, proof.name + ".log"), "w") as stream:
        stream.write(output)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", output)
    proof.result = status[-1] if status else "ERROR"
    failed = re.findall(r"(?:failed assertion|Assert failed in) (.*)", output)
    steps = re.findall(r"(?:BMC failed|Assert failed).*?step (\d+)", output)
    traces = re.findall(r"counterexample trace(?: \[\w+\])?: (\S+)", output)
    if proof.result == "FAIL" and not traces:
        proof.result = "FAIL without trace"
    if failed:
        proof.detail = failed[0].strip()
    if steps:
        proof.detail += " step " + steps[0]
    if traces:
        proof.detail += " trace " + traces[0]
    return proof


def main():
    parser = argparse.ArgumentParser(description="Route stage and flush request miters")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "formal_route"))
    parser.add_argument("--jobs", type=int, default=2, help="proofs at a time, each with up to two solvers")
    parser.add_argument("--only", default="", help="comma-separated name prefixes of the proofs to run")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    LOG.append(open(os.path.join(out, "run.log"), "w"))

    proofs = [Proof(*entry) for entry in PROOFS]
    if arguments.only:
        prefixes = arguments.only.split(",")
        proofs = [proof for proof in proofs if any(proof.name.startswith(prefix) for prefix in prefixes)]

    # List the flops of each level
    flops = {}
    for level in sorted({MUTANTS[proof.mutant][0] for proof in proofs}):
        log("prepare: listing the flops of " + LEVELS[level]["top"])
        flops[level] = list_flops(out, level)
        log("prepare: {} flop groups, {} behind clock gates".format(len(flops[level][0]), flops[level][1]))

    # Prepare each proof's sources and files
    jobs = []
    for proof in proofs:
        level, patch, mutated, defines, related = MUTANTS[proof.mutant]
        folder = os.path.join(out, "proofs", proof.name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        mutant_files = prepare_mutant(out, proof.mutant, level, patch, mutated)
        names, gated = flops[level]
        compared = write_includes(folder, names, related)
        if proof.mode == "prove":
            defines = defines + ["STATE_CHECKS"]
        sources = " ".join(os.path.join(RTL, name) for name in LEVELS[level]["files"])
        sources += " " + " ".join(LEVELS[level]["models"]) + " " + " ".join(mutant_files)
        cut = write_cut(folder, 2 * gated)
        jobs.append((proof, write_sby(proof, folder, sources, level, defines, cut), folder))
        log("prepare: {} ({} {} with {} depth {}, {} of {} flop groups compared, defines {})".format(
            proof.name, proof.mode, proof.mutant, proof.engine, proof.depth, compared if proof.mode == "prove" else 0,
            len(names), " ".join(defines) or "none"))

    # Run them, longest first
    log("run: {} proofs, {} at a time".format(len(jobs), arguments.jobs))
    start = time.monotonic()
    jobs.sort(key=lambda job: -job[0].timeout)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_proof, *job) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            proof = future.result()
            mark = "ok" if proof.result == proof.expected else "MISS"
            log("{:<26} {:<8} expected {:<6} {:8.1f} s  {}  {}".format(
                proof.name, proof.result, proof.expected, proof.seconds, mark, proof.detail))

    # Write the results table
    proofs.sort(key=lambda proof: proof.name)
    table = os.path.join(out, "results.txt")
    with open(table, "w") as stream:
        stream.write("{:<26} {:<14} {:>5} {:>9} {:<10} {:<8}\n".format(
            "proof", "engine", "depth", "seconds", "result", "expected"))
        for proof in proofs:
            stream.write("{:<26} {:<14} {:>5} {:>9.1f} {:<10} {:<8}\n".format(
                proof.name, proof.engine, proof.depth, proof.seconds, proof.result, proof.expected))
    misses = [proof for proof in proofs if proof.result != proof.expected]
    log("done: {:.0f} s, results in {}".format(time.monotonic() - start, table))
    for proof in misses:
        log("miss: {} gave {}, expected {}".format(proof.name, proof.result, proof.expected))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
