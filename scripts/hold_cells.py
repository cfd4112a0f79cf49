"""Instances added after synthesis by kind and stage, and what the hold buffers feed, from a run's databases.

Run: HOLD_RESULTS=<results folder of a run> openroad -python -no_init -exit scripts/hold_cells.py
"""

import collections
import os
import re

import odb

RESULTS = os.environ.get("HOLD_RESULTS", "build/flow/results/asap7/icicle_dmap/base3r")
STAGES = ["1_synth", "2_1_floorplan", "3_3_place_gp", "3_4_place_resized", "4_1_tree", "4_cts",
          "5_1_grt", "6_final"]
PHYSICAL = re.compile(r"^(FILLER|FILL|TAPCELL|TAP|DECAP)")

KINDS = [
    ("hold buffer", re.compile(r"^hold\d+$")),
    ("clock tree buffer", re.compile(r"^(clkbuf_|delaybuf_|clock_delay_|clock_split_|sram_clkbuf_|"
                                     r"sram_delay_|useful_skew_)")),
    ("clock tree dummy load", re.compile(r"^clkload\d")),
    ("slew repair, placement", re.compile(r"^place\d+$")),
    ("slew repair, other", re.compile(r"^(wire|load_slew|split|max_cap|max_length|fanout)\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("setup rebuffer or clone", re.compile(r"^(rebuffer|clone|gate_clone)\d+")),
    ("scan", re.compile(r"(_scan_inv$|^scan_out_buffer_)")),
]


def kind_of(name, master):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    if master.startswith("TIE"):
        return "tie cell"
    return "other"


def read(stage):
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(RESULTS, stage + ".odb"))
    return db


# first stage of every instance
first_seen = {}
for stage in STAGES[:-1]:
    db = read(stage)
    for inst in db.getChip().getBlock().getInsts():
        first_seen.setdefault(inst.getName(), stage)
    odb.dbDatabase.destroy(db)

db = read(STAGES[-1])
block = db.getChip().getBlock()
insts = [inst for inst in block.getInsts() if not PHYSICAL.match(inst.getMaster().getName())]
synth = sum(1 for stage in first_seen.values() if stage == "1_synth")
kept = sum(1 for inst in insts if first_seen.get(inst.getName()) == "1_synth")

# added instances by kind and stage
table = collections.defaultdict(collections.Counter)
masters = collections.defaultdict(collections.Counter)
for inst in insts:
    stage = first_seen.get(inst.getName(), STAGES[-1])
    if stage == "1_synth":
        continue
    kind = kind_of(inst.getName(), inst.getMaster().getName())
    table[kind][stage] += 1
    masters[kind][inst.getMaster().getName()] += 1

print(f"hold_cells: {RESULTS}")
print(f"hold_cells: {len(insts)} instances without fill, tap and decap; {synth} after synthesis, "
      f"{kept} of them kept, {synth - kept} removed, {len(insts) - kept} added")
print(f"{'kind':26s} {'added':>6s}  " + " ".join(f"{stage:>17s}" for stage in STAGES[1:]))
for kind in [kind for kind, _ in KINDS] + ["tie cell", "other"]:
    counts = table[kind]
    print(f"{kind:26s} {sum(counts.values()):6d}  " + " ".join(f"{counts[stage]:17d}" for stage in STAGES[1:]))
for kind in table:
    top = ", ".join(f"{master} {count}" for master, count in masters[kind].most_common(4))
    print(f"hold_cells: masters of {kind}: {top}")
others = [inst.getName() for inst in insts
          if first_seen.get(inst.getName()) != "1_synth"
          and kind_of(inst.getName(), inst.getMaster().getName()) == "other"]
print(f"hold_cells: other, first names: {others[:8]}")


# what each hold buffer feeds
def is_hold(inst):
    return bool(KINDS[0][1].match(inst.getName()))


# Slew and port buffers behind a hold buffer are looked through, so that a sink is a gate or a pin.
def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF") and output_net(inst) is not None \
        and output_net(inst).getSigType() != "CLOCK"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


memo = {}


def sinks_of(inst):
    if inst.getName() in memo:
        return memo[inst.getName()]
    sinks = set()
    net = output_net(inst)
    if net is not None:
        for iterm in net.getITerms():
            load = iterm.getInst()
            if not iterm.isInputSignal() or load == inst:
                continue
            if is_buffer(load):
                sinks |= sinks_of(load)
            else:
                master = load.getMaster()
                pin = iterm.getMTerm().getName()
                if master.isBlock():
                    sinks.add("sram")
                elif pin == "SI":
                    sinks.add("si")
                elif pin == "D" and master.findMTerm("CLK") is not None:
                    sinks.add("d")
                elif pin == "SE":
                    sinks.add("se")
                else:
                    sinks.add("logic")
        if net.getBTerms():
            sinks.add("port")
    memo[inst.getName()] = sinks
    return sinks


feeds = collections.Counter()
depth = collections.Counter()
for inst in insts:
    if not is_hold(inst):
        continue
    sinks = sinks_of(inst)
    if "sram" in sinks:
        feeds["SRAM inputs"] += 1
    elif sinks == {"si"}:
        feeds["scan SI only"] += 1
    elif "si" in sinks:
        feeds["SI and other pins"] += 1
    elif sinks == {"d"}:
        feeds["flop D only"] += 1
    elif "port" in sinks:
        feeds["output port"] += 1
    elif sinks == {"se"}:
        feeds["scan enable only"] += 1
    else:
        feeds["logic gates"] += 1

# hold chains: the hold buffers behind one net driven by something else
for net in block.getNets():
    driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is not None and is_hold(driver):
        continue
    chain = 0
    queue = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal() and is_hold(iterm.getInst())]
    while queue:
        inst = queue.pop()
        chain += 1
        out = output_net(inst)
        if out is not None:
            queue += [iterm.getInst() for iterm in out.getITerms()
                      if iterm.isInputSignal() and is_hold(iterm.getInst())]
    if chain:
        depth[min(chain, 6)] += 1

print("hold_cells: hold buffers by what they feed, looked for through buffers")
for name, count in feeds.most_common():
    print(f"  {name:22s} {count:6d}")
print("hold_cells: hold buffers behind one net (6 means 6 or more): "
      + ", ".join(f"{size}: {depth[size]} nets" for size in sorted(depth)))
