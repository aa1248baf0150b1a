#!/usr/bin/env bash
# usage: antenna.sh WORK_DIR TOP_CELL GDS
#
# The kit's antenna rules on a whole GDS, with the metal and gates inside hardened blocks and memories, measured
# strictly: at each metal or via, a diode or a driver's drain protects a gate only where the metals up to that layer
# join it to the gate. The kit's antenna deck takes a diode anywhere on the net as protection for every layer, so a
# gate whose wire on a lower metal reaches a diode only through a higher one passes there. The strict deck is made at
# run time from the kit's deck, in WORK_DIR, by three edits:
#   - no net counts as diode-protected as a whole (the flag that selects the kit's diode limits is 0)
#   - each layer's ratio is evaluated together with the diffusion that the layers up to it join to the gate
#   - that ratio is 0 where such diffusion of more than 0.16 um2 (the kit's minimum diode) is joined
# Every item of the report fails: the limits are the kit's own (200 for the cumulative metal ratios, 20 for the
# cumulative via ratios, the technology LEF's ANTENNACUMAREARATIO 200).
set -euo pipefail

work=$1
cell=$2
gds=$3
threads=${THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "antenna: FAIL $cell $*"
  exit 1
}

[ -s "$deck_dir/antenna.drc" ] || fail "missing the kit's deck $deck_dir/antenna.drc"
[ -s "$gds" ] || fail "missing layout $gds"
# klayout takes a relative report path from the layout's folder
mkdir -p "$work"
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$work/strict.drc" "$work/$cell.lyrdb" "$work/$cell.log"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
# each edit must have taken, once
for edit in "put('has_diode', 0)" '{ "d" => diode, var => eval(layer.to_s) }' \
  "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)" "script_dir = '$deck_dir'"; do
  count=$(grep -cF "$edit" "$work/strict.drc" || true)
  [ "$count" -eq 1 ] || fail "the kit's deck took the edit $edit $count times, not once"
done

status=0
timeout 7200 klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$cell" -rd report="$work/$cell.lyrdb" \
  -rd threads="$threads" -rd run_mode=deep > "$work/$cell.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || { tail -5 "$work/$cell.log"; fail "klayout ended with status $status, see $work/$cell.log"; }
grep -q 'Executing rule Ant.i' "$work/$cell.log" || fail "the deck did not reach its last rule, see $work/$cell.log"

python3 - "$work/$cell.lyrdb" "$cell" <<'EOF'
import sys
import xml.etree.ElementTree as ET

report, cell = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"antenna: FAIL {cell} report {report} unreadable: {error}")
    sys.exit(1)
categories = [c.findtext("name") for c in root.iter("category")]
wanted = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
wanted += [f"Ant.b_{m}" for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
wanted += [f"Ant.d_{v}" for v in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]
missing = [name for name in wanted if name not in categories]
if missing:
    print(f"antenna: FAIL {cell} report {report} has no category {' '.join(missing)}")
    sys.exit(1)
ratio_of = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
            "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
            "TopVia2": "sum_v1_tv2"}
items = root.find("items")
if items is None:
    print(f"antenna: FAIL {cell} report {report} has no item list")
    sys.exit(1)
found = []
for item in items:
    category = item.findtext("category", "").strip("'")
    where = item.findtext("cell", "")
    values = [v.text or "" for v in item.iter("value")]
    shape = next((v for v in values if v.startswith(("polygon:", "box:"))), "no shape")
    ratio = None
    step = category.split("_", 1)[1] if "_" in category else None
    for v in values:
        if step and v.startswith(f"[#{ratio_of.get(step)}] float: "):
            ratio = float(v.split(": ", 1)[1])
    found.append((category, ratio, where, shape))
gates = {}
for category, ratio, where, shape in found:
    worst = gates.setdefault((where, shape), [0, None, None])
    worst[0] += 1
    if ratio is not None and (worst[1] is None or ratio > worst[1]):
        worst[1], worst[2] = ratio, category
for (where, shape), (count, ratio, category) in sorted(gates.items(), key=lambda g: -(g[1][1] or 0))[:100]:
    text = "no ratio" if ratio is None else f"ratio {ratio:.1f} ({category})"
    print(f"antenna: {cell} gate in {where} at {shape}: {text}, {count} items")
if found:
    print(f"antenna: FAIL {cell} {len(found)} items on {len(gates)} gates over the kit's antenna rules, "
          f"measured with only the joined metal protected")
    sys.exit(1)
print(f"antenna: PASS {cell} no item in {len(categories)} categories of the kit's antenna rules, measured with only "
      f"the joined metal protected")
EOF
