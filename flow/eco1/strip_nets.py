# Test input for the ECO routing stage: a copy of a routed database in which the wires of
# signal nets on one block's cells are destroyed, with the list of those nets.
#   openroad -python -exit strip_nets.py ROUTED.odb OUT.odb NETS.txt [--prefix u_regs/] [--count 300] [--seed 1]

import argparse
import random

import odb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("net_list")
parser.add_argument("--prefix", default="u_regs/")
parser.add_argument("--count", type=int, default=300)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.source)
block = db.getChip().getBlock()

# Routed signal nets with a pin on the block and at least two terminals
candidates = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    iterms = net.getITerms()
    if len(iterms) + len(net.getBTerms()) < 2:
        continue
    if any(iterm.getInst().getName().startswith(args.prefix) for iterm in iterms):
        candidates.append(net.getName())
candidates.sort()

chosen = sorted(random.Random(args.seed).sample(candidates, min(args.count, len(candidates))))
for name in chosen:
    odb.dbWire.destroy(block.findNet(name).getWire())

odb.write_db(db, args.output)
with open(args.net_list, "w") as stream:
    stream.write("\n".join(chosen) + "\n")
print(f"{len(chosen)} of {len(candidates)} signal nets on {args.prefix} cells stripped")
