#!/usr/bin/env python3
import argparse
import re
import sys

# A copy of a DEF in which the spares are wired as a metal fix of the TIMING reset values wires
# them: each extra takes its register's old D net and a reset polarity, and drives the register's
# D pin, and lattice gates make the polarities from the synchronized resets. Routing is left as it
# was, so the copy serves checks of the connectivity only.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--bits", required=True, help="TIMING bits list (field, register, bit, change)")
parser.add_argument("--resets", nargs=2, required=True, metavar="DRIVER",
                    help="instance/pin driving each synchronized reset net")
parser.add_argument("--gates", nargs="*", default=[], metavar="SPARE",
                    help="lattice or2 (complement of both_reset) and nor2 (both_reset) spares")
parser.add_argument("--tied", nargs="*", default=[], metavar="SPARE", help="extras left tied")
args = parser.parse_args()


def fail(message):
    sys.exit(f"spare_rewired: {message}")


text = open(args.source).read()
section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
if not section:
    fail(f"no NETS section in {args.source}")
chunks = re.split(r"(?m)^(?=    - )", section.group(2))
head = chunks.pop(0) if not chunks[0].startswith("    - ") else ""
names = [chunk.split(None, 2)[1] for chunk in chunks]
index = {name: number for number, name in enumerate(names)}
if len(chunks) != int(section.group(1)):
    fail(f"read {len(chunks)} of {section.group(1)} nets")

pin_net = {}
for name, chunk in zip(names, chunks):
    connections = re.split(r"\s\+\s", chunk, 1)[0]
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
        pin_net[(instance, pin)] = name


# NET EDITS
def split(name):
    chunk = chunks[index[name]]
    match = re.search(r"\s\+\s", chunk)
    cut = match.start() if match else chunk.rindex(";")
    return chunk[:cut], chunk[cut:]


def connect(instance, pin, net):
    old = pin_net.get((instance, pin))
    if old is not None:
        connections, rest = split(old)
        chunks[index[old]] = connections.replace(f" ( {instance} {pin} )", "", 1) + rest
    connections, rest = split(net)
    chunks[index[net]] = connections + f" ( {instance} {pin} )" + rest
    pin_net[(instance, pin)] = net


def add_net(name):
    if name in index:
        fail(f"net {name} exists")
    index[name] = len(chunks)
    names.append(name)
    chunks.append(f"    - {name} + USE SIGNAL ;\n")


def driven(driver):
    instance, _, pin = driver.rpartition("/")
    if (instance, pin) not in pin_net:
        fail(f"no net driven by {driver}")
    return pin_net[(instance, pin)]


# POLARITIES
resets = [driven(driver) for driver in args.resets]
polarity = {"set": resets[0], "clear": resets[1]}
for gate in args.gates:
    kind = re.fullmatch(r"spare_l\d+_(or2|nor2)", gate)
    if not kind:
        fail(f"{gate} is not a lattice or2 or nor2")
    add_net(f"{gate}_y")
    connect(gate, "A", resets[0])
    connect(gate, "B", resets[1])
    connect(gate, "Y", f"{gate}_y")
    polarity["set" if kind.group(1) == "nor2" else "clear"] = f"{gate}_y"

# EXTRAS
registers = {}
for name in re.findall(r"^    - (u_csr\.g_register\\\[\d+\\\]\.g_bit\\\[\d+\\\]\.g_stored\.field_bit\S*) ", text, re.M):
    plain = re.sub(r"\$.*$", "", name.replace("\\", ""))
    registers[plain] = name
bits = re.findall(r"\{(\w+) (\d+) (\d+) (set|clear)\}", open(args.bits).read())
if not bits:
    fail(f"no TIMING bit in {args.bits}")
extras = [f"spare_{field}_{'or2' if change == 'set' else 'and2'}_{bit}" for field, _, bit, change in bits]
unknown = [name for name in args.tied if name not in extras]
if unknown:
    fail(f"{', '.join(unknown)} is no TIMING extra")
rewired = 0
for field, register, bit, change in bits:
    extra = f"spare_{field}_{'or2' if change == 'set' else 'and2'}_{bit}"
    if extra in args.tied:
        continue
    flop = registers.get(f"u_csr.g_register[{register}].g_bit[{bit}].g_stored.field_bit")
    if flop is None or (extra, "A") not in pin_net:
        fail(f"no register or no extra {extra} for {field} bit {bit}")
    connect(extra, "A", pin_net[(flop, "D")])
    connect(extra, "B", polarity[change])
    add_net(f"{extra}_y")
    connect(extra, "Y", f"{extra}_y")
    connect(flop, "D", f"{extra}_y")
    rewired += 1

nets = f"NETS {len(chunks)} ;\n" + head + "".join(chunks) + "END NETS"
open(args.target, "w").write(text[:section.start()] + nets + text[section.end():])
print(f"spare_rewired: {rewired} extras and {len(args.gates)} lattice gates rewired, "
      f"{len(chunks) - int(section.group(1))} nets added, extras left tied: {' '.join(args.tied) or 'none'}")
