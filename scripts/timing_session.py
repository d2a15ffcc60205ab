# ==============================================================================
# timing_session.py        Clock arrival sessions of the timer, one corner each
# ==============================================================================

import os
import subprocess
from collections import defaultdict

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
SDC = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}


class SessionError(Exception):
    pass


def run(def_file, corner, mode, out_dir, pairs=False, spef=None, threads=4):
    """One timer session; returns its arrival table and how its parasitics
    were found."""
    for path in [def_file, os.path.join(ROOT, SDC[mode])] + ([spef] if spef else []):
        if not os.path.isfile(path):
            raise SessionError(f"cannot read {path}")
    os.makedirs(out_dir, exist_ok=True)
    table = os.path.join(out_dir, f"arrivals_{mode}_{corner}.tsv")
    log = os.path.join(out_dir, f"arrivals_{mode}_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, DEF=os.path.abspath(def_file), SDC=SDC[mode], CORNER=corner, MODE=mode,
                       OUT=os.path.abspath(table), PAIRS="1" if pairs else "0", THREADS=str(threads), SPEF=os.path.abspath(spef) if spef else "")
    command = [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_splash", os.path.join(SCRIPTS, "clock_arrivals.tcl")]
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        text = output.read()
    if result.returncode != 0 or "clock_arrivals: done" not in text or not os.path.isfile(table):
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        raise SessionError(f"{mode} session at {corner} failed (exit {result.returncode}), see {log}"
                           + (f": {errors[0]}" if errors else ""))
    parasitics = [line.split(":", 1)[1].strip() for line in text.splitlines() if line.startswith("Parasitics:")]
    return table, parasitics[0] if parasitics else "unknown"


def read(table):
    """Sinks by register, crossing pairs, the timer's endpoint counts and the
    spare flops, whose clock is tied off until an ECO uses them."""
    sinks = {}
    unclocked = []
    spares = []
    pairs = []
    endpoints = []
    missed = []
    with open(table) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                _, pin, master, kind, clock, early, late = fields
                register = pin.rsplit("/", 1)[0]
                if clock == "-":
                    (spares if register.startswith("spare_") else unclocked).append(pin)
                    continue
                if register in sinks and sinks[register]["clock"] != clock:
                    raise SessionError(f"{register} is clocked by {sinks[register]['clock']} and {clock}")
                sinks[register] = {"pin": pin, "master": master, "kind": kind, "clock": clock,
                                   "early": float(early), "late": float(late)}
            elif fields[0] == "pair":
                pairs.append((fields[1], fields[2]))
            elif fields[0] == "endpoints":
                endpoints.append((fields[1], fields[2], int(fields[3]), int(fields[4]), int(fields[5])))
            elif fields[0] == "missed":
                missed.append((fields[1], fields[2], fields[3]))
    if not sinks:
        raise SessionError(f"{table} lists no clocked register")
    return sinks, unclocked, pairs, endpoints, missed, spares


# The root switch's enable synchronizer is clocked ahead of the root and
# talks only to the switch's own gate, so no tree figure counts it.
ROOT_SWITCH_PREFIX = "u_clock_gen.u_root_mux."


def ahead_of_root(register):
    return register.replace("\\", "").startswith(ROOT_SWITCH_PREFIX)


def domains(sinks):
    grouped = defaultdict(list)
    for register, sink in sinks.items():
        if not ahead_of_root(register):
            grouped[sink["clock"]].append(register)
    return grouped
