import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
# the design description and sign-off run that the checks read, by default release 1.0's
DESIGN = ROOT / os.environ.get("OWN_CHECK_DESIGN", "design.json")
SIGNOFF_NAME = os.environ.get("OWN_CHECK_SIGNOFF", "pyrite")
THREADS = str(min(4, int(os.environ.get("CHECK_THREADS", "4"))))


class CheckFailure(Exception):
    pass


def verdict(name, passed, text):
    # details first, so that the verdict stays one line and the last
    first, _, details = text.partition("\n")
    if details:
        print(details, flush=True)
    print(f"CHECK {'PASS' if passed else 'FAIL'} {name} {first}", flush=True)
    return 0 if passed else 1


def main(name, body):
    # every way out of a check ends in exactly one verdict line
    try:
        passed, text = body()
    except CheckFailure as failure:
        passed, text = False, str(failure)
    except Exception as error:
        passed, text = False, f"could not run: {type(error).__name__}: {error}"
    sys.exit(verdict(name, passed, text))


def need_tool(tool):
    if shutil.which(tool) is None:
        raise CheckFailure(f"could not run: {tool} is not installed")


def need_file(path, what):
    if not path or not Path(path).is_file():
        raise CheckFailure(f"could not run: no {what} ({path or 'none given'})")
    return Path(path)


def kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckFailure("could not run: PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not path.is_dir():
        raise CheckFailure(f"could not run: no kit at {path}")
    return path


SRAM_MASTERS = ["256x48", "64x64", "512x64", "512x32"]

# kit Liberty names by corner, with the corner's name in the sign-off configuration
CORNERS = {
    "slow": {"stdcell": "slow_1p08V_125C", "io": "slow_1p08V_3p0V_125C", "sram": "slow_1p08V_125C",
             "signoff": "slow_1p08V_125C"},
    "typ": {"stdcell": "typ_1p20V_25C", "io": "typ_1p2V_3p3V_25C", "sram": "typ_1p20V_25C",
            "signoff": "typ_1p20V_25C"},
    "fast": {"stdcell": "fast_1p32V_m40C", "io": "fast_1p32V_3p6V_m40C", "sram": "fast_1p32V_m55C",
             "signoff": "fast_1p32V_m40C"},
}
SIGNOFF_PARASITICS = "build/signoff/" + SIGNOFF_NAME + "/parasitics/{corner}.spef"


def parasitics(option, corner, database):
    # auto takes the sign-off extraction only when it was made from this database
    if not option:
        return None
    if option == "auto":
        path = ROOT / SIGNOFF_PARASITICS.format(corner=CORNERS[corner]["signoff"])
        if path.is_file() and path.stat().st_mtime >= Path(database).stat().st_mtime:
            return path
        return None
    path = need_file(option.replace("{corner}", corner), f"{corner} parasitics")
    if path.stat().st_mtime < Path(database).stat().st_mtime:
        raise CheckFailure(f"could not run: {path} is older than {database}")
    return path


def liberty_files(corner):
    names = CORNERS[corner]
    path = kit()
    files = [path / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{names['stdcell']}.lib",
             path / "sg13g2_io" / "lib" / f"sg13g2_io_{names['io']}.lib"]
    for size in SRAM_MASTERS:
        files.append(path / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_{size}_c2_bm_bist_{names['sram']}.lib")
    for file in files:
        need_file(file, f"{corner} Liberty")
    return files


def run(command, log, cwd=ROOT, env=None, timeout=None):
    full_env = dict(os.environ)
    full_env.update(env or {})
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, env=full_env, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"could not run: {Path(command[0]).name} timed out after {timeout} s, see {log}")
    return result.returncode


def tail(log, lines=12):
    text = Path(log).read_text(errors="replace").splitlines()
    return "\n".join(text[-lines:])


def fresh(target, sources):
    target = Path(target)
    if not target.exists():
        return False
    stamp = target.stat().st_mtime
    return all(Path(source).stat().st_mtime <= stamp for source in sources)


def cell_models(work):
    need_tool("yosys")
    path = kit()
    liberty = path / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    need_file(liberty, "standard-cell Liberty")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    generated = work / "sg13g2_stdcell_liberty.v"
    if not fresh(generated, [liberty]):
        log = work / "cell_models.log"
        status = run(["yosys", "-q", "-l", str(log), "-p",
                      f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {generated}"],
                     work / "cell_models.out")
        if status != 0 or not generated.exists():
            raise CheckFailure(f"could not run: yosys failed on {liberty.name}, see {log}")
    models = [generated, SCRIPTS / "clock_gate_cells.v", path / "sg13g2_io" / "verilog" / "sg13g2_io.v",
              path / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [path / "sg13g2_sram" / "verilog" / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAM_MASTERS]
    for model in models:
        need_file(model, "cell model")
    return models


def snapshot(database, work):
    # the flow may write the database again while a check reads it several times
    database = need_file(database, "database")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    copy = work / database.name
    if not copy.exists() or copy.stat().st_mtime != database.stat().st_mtime or copy.stat().st_size != database.stat().st_size:
        shutil.copy2(database, copy)
    return copy


def netlist_from(database, netlist, work):
    if netlist:
        return need_file(netlist, "netlist")
    database = need_file(database, "database")
    need_tool("openroad")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    written = work / (database.stem + ".v")
    if not fresh(written, [database, SCRIPTS / "write_netlist.tcl"]):
        log = work / (database.stem + ".netlist.log")
        status = run(["openroad", "-exit", "-no_init", "-threads", THREADS, str(SCRIPTS / "write_netlist.tcl")],
                     log, env={"DATABASE": str(database), "NETLIST": str(written)}, timeout=1800)
        if status != 0 or not written.exists():
            written.unlink(missing_ok=True)
            raise CheckFailure(f"could not run: no netlist from {database}, see {log}")
    return written


def apply_case(case, text, label):
    # a case file defines mutate(text), which returns a broken copy
    scope = {"__file__": str(case)}
    exec(compile(Path(case).read_text(), str(case), "exec"), scope)
    mutated = scope["mutate"](text)
    if mutated == text:
        raise CheckFailure(f"could not run: case {case} changed nothing in the {label}")
    return mutated


def write_if_changed(path, text):
    # an unchanged file keeps its time, so that the simulator is not built again
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    return path


def content_key(files, extra=""):
    digest = hashlib.sha1(extra.encode())
    for file in files:
        status = Path(file).stat()
        digest.update(f"{Path(file).resolve()} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def verilate(top, sources, work, binary, flags=(), timeout=3600):
    # built again only when a source or a flag changes
    need_tool("verilator")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    key = content_key(sources, " ".join([top, *flags]))
    stamp = work / "build.key"
    executable = work / "obj" / binary
    if executable.exists() and stamp.exists() and stamp.read_text() == key:
        return executable
    stamp.unlink(missing_ok=True)
    # The bench's test sequence becomes one C++ coroutine of about 40 MB of source, which g++
    # compiled for over 20 minutes at -Os and at -O1 alike. The sign-off bench compiles that
    # function unoptimized, and so do these builds.
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-ASSIGNIN",
               "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--output-split", "20000",
               "--top-module", top, "--Mdir", str(work / "obj"), "-o", binary, *flags]
    command += [str(source) for source in sources]
    log = work / "build.log"
    status = run(command, log, timeout=timeout)
    if status != 0 or not executable.exists():
        raise CheckFailure(f"could not run: Verilator build of {top} failed, see {log}:\n{tail(log)}")
    stamp.write_text(key)
    return executable


# netlist instances as (master, name, {pin: net})
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def instances(text):
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        yield master, name, dict(PIN.findall(body)), match.span(3)
