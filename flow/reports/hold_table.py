# ---------------------------------------------------------------
# hold_table.py  Hold cells of one layout by path class
# ---------------------------------------------------------------

import argparse
import collections
import csv
import statistics
import sys

csv.field_size_limit(10**9)

parser = argparse.ArgumentParser()
parser.add_argument("--endpoints", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--title", required=True)
args = parser.parse_args()

endpoints = {row["endpoint"]: row for row in csv.DictReader(open(args.endpoints), delimiter="\t")}
cells = list(csv.DictReader(open(args.cells), delimiter="\t"))
if not endpoints or not cells:
    sys.exit(f"hold_table: no rows in {args.endpoints} or {args.cells}")

# Each cell counts once, under the class that most of its endpoints take
cell_class = collections.Counter()
cell_stage = collections.defaultdict(collections.Counter)
for cell in cells:
    names = [name for name in cell["endpoints"].split(",") if name in endpoints]
    if not names:
        sys.exit(f"hold_table: cell {cell['cell']} serves no endpoint of the table")
    kind = collections.Counter(endpoints[name]["class"] for name in names).most_common(1)[0][0]
    cell_class[kind] += 1
    cell_stage[kind][cell["stage"]] += 1


def figure(value):
    return float(value) if value not in ("-", "") and float(value) < 1e8 else None


rows = []
for kind in sorted(cell_class, key=lambda k: -cell_class[k]):
    members = [row for row in endpoints.values() if row["class"] == kind]
    bare = [figure(row["func_ff_without"]) for row in members]
    bare = [value for value in bare if value is not None]
    worst = [figure(row["worst_without_ps"]) for row in members]
    worst = [value for value in worst if value is not None]
    needs = collections.Counter(row["modes_needed"] for row in members)
    one_mode = sum(count for modes, count in needs.items() if modes in ("func", "shift", "capture"))
    stages = ", ".join(f"{stage} {count}" for stage, count in sorted(cell_stage[kind].items()))
    modes = ", ".join(f"{modes} {count}" for modes, count in needs.most_common())
    rows.append([kind, str(cell_class[kind]), str(len(members)),
                 f"{min(bare):.1f} / {statistics.median(bare):.1f}" if bare else "-",
                 f"{min(worst):.1f}" if worst else "-", str(one_mode), stages, modes])

headers = ["Class", "Cells", "Endpoints", "Func FF without (worst / median, ps)",
           "Worst without, any scene (ps)", "One mode only", "Cells by stage", "Endpoints by modes that need them"]
widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
rule = " ".join("=" * width for width in widths)
print(args.title)
print()
print(rule)
print(" ".join(headers[i].ljust(widths[i]) for i in range(len(headers))))
print(rule)
for row in rows:
    print(" ".join(row[i].ljust(widths[i]) for i in range(len(headers))))
print(rule)
print()
print(f"Total: {sum(cell_class.values())} cells, {len(endpoints)} endpoints")
