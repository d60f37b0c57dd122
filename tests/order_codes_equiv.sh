#!/usr/bin/env bash
# usage: tests/order_codes_equiv.sh ORDER_UNIT_FILE WORK_DIR
# The ordering unit of commit 436bae4, its state constants renumbered to the grouped codes of
# ORDER_UNIT_FILE, against ORDER_UNIT_FILE. The later unit takes snoop_accept from the L1I, which
# equals snoop_ready whenever snoop_valid is high, and uses it only under commit, where
# snoop_valid is high unless the snoop is done. Tying it to snoop_ready keeps the comparison
# to the old ports. Wires that the two units decode differently are left unmatched, so the
# proof covers every output and register.
set -euo pipefail

file=$1
work=$2
base=436bae4

mkdir -p "$work"
git show "$base:rtl/order_unit.v" > "$work/order_unit_old.v"
python3 - "$file" "$work" <<'PY'
import re
import sys

file, work = sys.argv[1], sys.argv[2]
new = open(file).read()
codes = dict(re.findall(r"localparam (S_\w+) = (5'd\d+);", new))
old = open(f"{work}/order_unit_old.v").read()
old = re.sub(r"localparam (S_\w+) = 5'd\d+;", lambda m: f"localparam {m.group(1)} = {codes[m.group(1)]};", old)
old = re.sub(r"^(\s*module\s+)order_unit\b", r"\1order_unit_base", old, flags=re.M)
open(f"{work}/order_unit_base.v", "w").write(old)

tied = new.replace("    input snoop_accept,\n", "")
tied = tied.replace("assign snoop_ok = snoop_done | snoop_accept;", "assign snoop_ok = snoop_done | snoop_ready;")
if "snoop_accept" in re.sub(r"//.*", "", tied):
    sys.exit("snoop_accept is used beyond the store acceptance")
open(f"{work}/order_unit.v", "w").write(tied)
PY
printf '%s\n' store_hold commit commit_sub commit_rmw snoop_ok queue_ok need_queue > "$work/unmatched.txt"
others=$(python3 -c "import json
print(' '.join(p for p in json.load(open('design.json'))['files'] if p != 'rtl/order_unit.v'))")

cat > "$work/equiv.ys" <<YS
read_verilog -lib $others
read_verilog $work/order_unit_base.v
read_verilog $work/order_unit.v
prep
async2sync
equiv_make -blacklist $work/unmatched.txt order_unit_base order_unit equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS

yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1
