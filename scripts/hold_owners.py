"""Hold buffers of a repaired database divided over the short endpoints (hold_terms.py --table) they feed.

Run: HOLD_ODB=<4_cts.odb> HOLD_TABLE=<short.tsv> [HOLD_BEFORE=<an earlier database>] openroad -python -no_init -exit scripts/hold_owners.py
A buffer that reaches several short endpoints counts a share to each. With HOLD_BEFORE, only the hold
buffers that database lacks are counted.
"""

import collections
import csv
import os
import re

import odb

HOLD = re.compile(r"^hold\d+$")
LIMIT = 400


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def plain(name):
    return name.replace("\\", "")


def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.findMTerm("CLK") is not None


def endpoints(buffer):
    """Sequential and port pins in the fanout cone of a buffer, up to LIMIT gates deep into it."""
    found = set()
    seen = {buffer.getName()}
    queue = [buffer]
    while queue and len(seen) < LIMIT:
        inst = queue.pop(0)
        for output in inst.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            net = output.getNet()
            for bterm in net.getBTerms():
                found.add(bterm.getName())
            for iterm in net.getITerms():
                load = iterm.getInst()
                if not iterm.isInputSignal() or load.getName() in seen:
                    continue
                if sequential(load):
                    found.add(f"{plain(load.getName())}/{iterm.getMTerm().getName()}")
                else:
                    seen.add(load.getName())
                    queue.append(load)
    return found


short = {}
with open(os.environ["HOLD_TABLE"]) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        short[row["endpoint"]] = (row["kind"], row["relation"])

before = set()
if os.environ.get("HOLD_BEFORE"):
    db = load(os.environ["HOLD_BEFORE"])
    before = {inst.getName() for inst in db.getChip().getBlock().getInsts() if HOLD.match(inst.getName())}
    odb.dbDatabase.destroy(db)

db = load(os.environ["HOLD_ODB"])
shares = collections.Counter()
reached = collections.defaultdict(set)
buffers = 0
for inst in db.getChip().getBlock().getInsts():
    if not HOLD.match(inst.getName()) or inst.getName() in before:
        continue
    buffers += 1
    owners = [end for end in endpoints(inst) if end in short]
    if not owners:
        shares[("no short endpoint", "")] += 1
        continue
    for end in owners:
        shares[short[end]] += 1.0 / len(owners)
        reached[short[end]].add(end)

counts = collections.Counter(short.values())
print(f"hold_owners: {buffers} hold buffers of {os.path.basename(os.environ['HOLD_ODB'])} over "
      f"{len(short)} short endpoints")
print(f"{'endpoint':12s} {'launch':22s} {'short':>6s} {'reached':>8s} {'buffers':>8s} {'per endpoint':>13s}")
for key, share in shares.most_common():
    kind, relation = key
    per = share / counts[key] if counts[key] else float("nan")
    print(f"{kind:12s} {relation:22s} {counts[key]:6d} {len(reached[key]):8d} {share:8.0f} {per:13.2f}")
