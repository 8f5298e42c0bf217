#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

DEFAULT_DB = "build/flow/results/ihp-sg13g2/seacoast_cfw/base/6_final.odb"

# Runs inside openroad -python: counts the hold buffers that timing repair added, and names every one whose output
# reaches a macro input directly or through other buffers.
PROBE = r'''
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))

def reaches_macro(inst, depth=0):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if not load.isInputSignal():
                continue
            other = load.getInst()
            if other.getMaster().isBlock():
                return other.getName() + "/" + load.getMTerm().getName()
            if depth < 16 and is_buffer(other):
                found = reaches_macro(other, depth + 1)
                if found:
                    return found
    return None

holds = [inst for inst in block.getInsts() if "hold" in inst.getName() and is_buffer(inst)]
print(f"HOLD cells {len(holds)}")
for inst in holds:
    pin = reaches_macro(inst)
    if pin:
        print(f"HOLD at macro input {pin}: {inst.getName()}")
'''


def run_probe(database):
    if not os.path.isfile(database):
        sys.exit(f"hold_cells: missing database {database}")
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(PROBE)
    try:
        result = subprocess.run(["openroad", "-python", "-exit", script.name, database], capture_output=True,
                                text=True, timeout=300)
    finally:
        os.unlink(script.name)
    lines = [line for line in result.stdout.splitlines() if line.startswith("HOLD")]
    if result.returncode != 0 or not lines or not lines[0].startswith("HOLD cells"):
        sys.exit(f"hold_cells: the probe failed\n{result.stdout}\n{result.stderr}")
    return lines


def check(database):
    lines = run_probe(database)
    for line in lines:
        print(line)
    at_macros = [line for line in lines if line.startswith("HOLD at macro input")]
    print(f"hold_cells: {'FAIL' if at_macros else 'PASS'}, {len(at_macros)} at macro inputs")
    return not at_macros


def selftest(database, folder):
    os.makedirs(folder, exist_ok=True)
    broken = os.path.join(folder, "hold_at_macro.odb")
    script = os.path.join(folder, "insert.tcl")
    # a buffer named like a hold cell in front of one macro's address pin
    with open(script, "w") as handle:
        flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
        handle.write(f"read_liberty {flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib\n"
                     f"read_liberty {pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/"
                     "RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib\n"
                     f"read_db {database}\n"
                     "set macro [lindex [get_cells -hierarchical *u_macro] 0]\n"
                     "set pin [get_pins -of_objects $macro -filter {name == A_ADDR[0]}]\n"
                     "insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_1 -buffer_name hold_selftest "
                     "-net_name hold_selftest_net\n"
                     f"write_db {broken}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not os.path.isfile(broken):
        sys.exit(f"hold_cells: could not build the self-test database\n{result.stdout}\n{result.stderr}")
    if check(broken):
        sys.exit("hold_cells: self-test FAIL, the check passed with a hold cell at a macro input")
    print("hold_cells: self-test PASS")


def main():
    parser = argparse.ArgumentParser(description="hold cells, and none at the macro inputs")
    parser.add_argument("database", nargs="?", default=DEFAULT_DB)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--out", default="build/hold_cells")
    args = parser.parse_args()
    if args.selftest:
        selftest(os.path.abspath(args.database), args.out)
        return
    sys.exit(0 if check(args.database) else 1)


main()
