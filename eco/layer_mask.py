"""Layer mask of release 1.1, drawn on the spare cells of the released top's final database.

We find the few points where the change acts by query on the released netlist, take the nearest
free spare of each kind, wire it in and clear the wiring of every net whose pins changed. The
global router runs incrementally around the edits, and the next stage routes the cleared nets.
"""
import collections
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

level = os.environ["LEVEL_DIR"]
reports = os.path.join(level, "reports")
os.makedirs(reports, exist_ok=True)

tech = Tech()
design = Design(tech)
design.tech = tech
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.evalTclString("source flow/scripts/libraries.tcl")
design.evalTclString(f"read_db {os.environ['ECO_START']}")
design.evalTclString("read_sdc $::env(SDC_FILE)")
design.evalTclString("source $::env(PLATFORM_DIR)/setRC.tcl")
block = openroad.get_db_block()
log = []


def say(text):
    print(text)
    log.append(text)


def fail(text):
    raise RuntimeError(f"layer mask: {text}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def net_named(name):
    net = block.findNet(escaped(name))
    if net is None:
        fail(f"no net {name}")
    return net


def cell(inst):
    return inst.getMaster().getName()


def is_register(inst):
    name = cell(inst)
    return inst.getMaster().isBlock() or "df" in name or "lgcp" in name or "dll" in name


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return net


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def microns(dbu):
    return dbu / block.getDbUnitsPerMicron()


# Nets whose pins change; their wires are cleared and routed again
changed = {}


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        changed[old.getName()] = old
        iterm.disconnect()
    iterm.connect(net)
    changed[net.getName()] = net


def new_net(name):
    if block.findNet(escaped(name)) is not None:
        fail(f"net {name} exists already")
    net = odb.dbNet_create(block, escaped(name))
    changed[net.getName()] = net
    return net


# Metal fill goes, and is put back after routing
fills = list(block.getFills())
for fill in fills:
    odb.dbFill_destroy(fill)
say(f"metal fill: {len(fills)} shapes removed")
design.evalTclString("set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)")
design.evalTclString("global_route -start_incremental")

# Free spares
spares = collections.defaultdict(list)
for inst in block.getInsts():
    if re.fullmatch(r"spare_\d+_\d+", inst.getName()):
        spares[cell(inst)].append(inst)
used = []


def take_spare(kind, near, role, accept=None):
    free = [inst for inst in spares[kind] if inst not in used and (accept is None or accept(inst))]
    if not free:
        fail(f"no free {kind} for {role}")
    inst = min(free, key=lambda spare: distance(center(spare), near))
    used.append(inst)
    inst.setDoNotTouch(False)
    say(f"spare {inst.getName()} ({kind}, {microns(distance(center(inst), near)):.1f} um away): {role}")
    return inst


def clock_source(net):
    """The clock port behind a clock net, and the clock gate on the way, if any."""
    gate = None
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName(), gate
        source = driver(net)
        if source is None:
            fail(f"clock net {net.getName()} has no driver")
        inst = source.getInst()
        if "lgcp" in cell(inst):
            if gate is not None:
                fail(f"clock net {net.getName()} passes two clock gates")
            gate = inst
            net = pin_net(inst, "CLK")
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if len(inputs) != 1:
            fail(f"clock net {net.getName()} comes from {inst.getName()} with {len(inputs)} inputs")
        net = inputs[0].getNet()
    fail("clock trace too long")


def buffer_tree(net):
    """Every net of the buffer tree that net belongs to, from the driver ahead of its buffers."""
    for _ in range(64):
        source = driver(net)
        if source is None or not re.match(r"sg13g2_(buf|dlygate)", cell(source.getInst())):
            break
        net = pin_net(source.getInst(), "A")
    tree = [net]
    for net in tree:
        for iterm in loads(net):
            if re.match(r"sg13g2_(buf|dlygate)", cell(iterm.getInst())):
                tree.append(pin_net(iterm.getInst(), "X"))
    return tree


def nearest_branch(tree, inst, role):
    """The branch of a buffer tree nearest inst that can take one more load within the fanout limit
    of 8."""
    room = [net for net in tree if driver(net) is not None and len(loads(net)) < 8]
    if not room:
        fail(f"no branch with room for {role}")
    net = min(room, key=lambda branch: distance(center(driver(branch).getInst()), center(inst)))
    say(f"{role}: {net.getName()} ({len(loads(net))} loads before)")
    return net


# Register 1: min_layers and its write select
settings = [inst for inst in block.getInsts()
            if inst.getName().startswith("u_config_decoder.u_top_registers.min_layers")]
if len(settings) != 3:
    fail(f"expected three min_layers registers, found {len(settings)}")
settings.sort(key=lambda inst: inst.getName())
home = (sum(center(inst)[0] for inst in settings) // 3, sum(center(inst)[1] for inst in settings) // 3)

# Each min_layers bit is loaded through an o21ai whose A2 is the write select of register 1 (low
# for a write to address 1), a nand2 of the register write strobe and the address decode
select_nets = {pin_net(driver(pin_net(inst, "D")).getInst(), "A2").getName() for inst in settings}
if len(select_nets) != 1:
    fail(f"min_layers bits have different write selects: {select_nets}")
write_select = block.findNet(select_nets.pop())
select_gate = driver(write_select).getInst()
select_inputs = {pin_net(select_gate, pin).getName(): pin for pin in ("A", "B")}
strobe = escaped("u_config_decoder.register_write")
if cell(select_gate) != "sg13g2_nand2_1" or strobe not in select_inputs:
    fail(f"write select {write_select.getName()} is not a nand2 of the write strobe")
address_one = pin_net(select_gate, "B" if select_inputs[strobe] == "A" else "A")

# Write data bit j is pending[j + 1], as min_layers[0] shows
first_data = pin_net(driver(pin_net(settings[0], "D")).getInst(), "A1")
if first_data.getName() != escaped("u_config_decoder.pending[1]"):
    fail(f"min_layers[0] is written from {first_data.getName()}, not pending[1]")
reset_tree = buffer_tree(pin_net(settings[0], "RESET_B"))
scan_enable_tree = buffer_tree(pin_net(settings[0], "SCE"))
settings_gate = clock_source(pin_net(settings[0], "CLK"))[1]
say(f"register 1: write select {write_select.getName()}, address decode {address_one.getName()}, "
    f"reset tree of {len(reset_tree)} nets from {reset_tree[0].getName()}, "
    f"scan enable tree of {len(scan_enable_tree)} nets from {scan_enable_tree[0].getName()}")


def core_leaf(inst):
    port, gate = clock_source(pin_net(inst, "CLK"))
    return port == "clk" and gate in (None, settings_gate)


# Mask flops, each loaded through a mux that holds it unless register 1 is written. Mux spares are
# few, so each mux is taken first and its flop beside it. A buffer beside the select gate drives the
# select to the muxes, so that the min_layers bits keep their own load.
select_buffer = take_spare("sg13g2_buf_4", center(select_gate), "write select of layer_mask")
mask_select = new_net("layer_mask_write_select")
connect(select_buffer, "A", write_select)
connect(select_buffer, "X", mask_select)
masks = []
for k in range(4):
    hold = take_spare("sg13g2_mux2_1", home, f"layer_mask[{k}] load")
    flop = take_spare("sg13g2_sdfrbpq_1", center(hold), f"layer_mask[{k}] register", core_leaf)
    mask = new_net(f"layer_mask[{k}]")
    load = new_net(f"layer_mask_load[{k}]")
    connect(flop, "Q", mask)
    connect(hold, "A0", net_named(f"u_config_decoder.pending[{5 + k}]"))
    connect(hold, "A1", mask)
    connect(hold, "S", mask_select)
    connect(hold, "X", load)
    connect(flop, "D", load)
    connect(flop, "RESET_B", nearest_branch(reset_tree, flop, f"layer_mask[{k}] reset"))
    connect(flop, "SCE", nearest_branch(scan_enable_tree, flop, f"layer_mask[{k}] scan enable"))
    masks.append(flop)

# Scan: the mask flops follow min_layers[0] in its chain

def scan_successor(inst):
    """The one SCD pin that inst's Q reaches, directly or through buffers and hold buffers."""
    found = []
    nets = [pin_net(inst, "Q")]
    for _ in range(16):
        following = []
        for net in nets:
            for iterm in loads(net):
                load = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD":
                    found.append(iterm)
                elif re.match(r"sg13g2_(buf|dlygate)", cell(load)):
                    following.append(pin_net(load, "X"))
        nets = following
    return found[0] if len(found) == 1 else None


successor = scan_successor(settings[0])
if successor is None:
    fail("no scan successor of min_layers[0]")
chain_in = successor.getNet()
connect(masks[0], "SCD", chain_in)
for k in range(1, 4):
    connect(masks[k], "SCD", pin_net(masks[k - 1], "Q"))
connect(successor.getInst(), "SCD", pin_net(masks[3], "Q"))
say(f"scan: {chain_in.getName()} -> layer_mask[0..3] -> {successor.getInst().getName()}/SCD")

# Read-back: register_read_data[4+k] is inverted once before the reply; the a21oi takes the
# inverter's place, so that the reply bit also rises for address 1 with the mask bit set
for k in range(4):
    read = net_named(f"u_config_decoder.register_read_data[{4 + k}]")
    readers = loads(read)
    if len(readers) != 1 or not cell(readers[0].getInst()).startswith("sg13g2_inv"):
        fail(f"register_read_data[{4 + k}] does not feed one inverter")
    inverter = readers[0].getInst()
    reply = pin_net(inverter, "Y")
    gate = take_spare("sg13g2_a21oi_1", center(inverter), f"read-back of layer_mask[{k}]")
    connect(inverter, "Y", new_net(f"layer_mask_read_unused[{k}]"))
    connect(gate, "A1", address_one)
    connect(gate, "A2", pin_net(masks[k], "Q"))
    connect(gate, "B1", read)
    connect(gate, "Y", reply)

# Matcher: the null-word term of each layer. A net is pure when its fan-in is only the layer's
# collector word bits. Every gate that takes a pure net of more than one bit computes
# !(word == 0 | other) (nor2, nor2b, a21oi, a221oi), so its output is gated with !layer_mask[k].
word_bits = collections.defaultdict(dict)
for inst in block.getInsts():
    match = re.fullmatch(r"u_tracklet_collector\.word_data\\\[(\d+)\\\](?:\\\[(\d+)\\\])?\S*", inst.getName())
    if match and is_register(inst):
        if match.group(2) is None:
            layer, bit = divmod(int(match.group(1)), 32)
        else:
            layer, bit = int(match.group(1)), int(match.group(2))
        word_bits[layer][pin_net(inst, "Q").getName()] = bit
if sorted(word_bits) != [0, 1, 2, 3] or any(len(bits) != 32 for bits in word_bits.values()):
    fail("collector word registers not found as 4 x 32 bits")

support_memo = {}


def support(net, layer):
    key = (net.getName(), layer)
    if key in support_memo:
        return support_memo[key]
    support_memo[key] = None
    result = None
    if net.getName() in word_bits[layer]:
        result = frozenset([net.getName()])
    else:
        source = driver(net)
        if source is not None and not is_register(source.getInst()) and not net.getBTerms():
            parts = [support(iterm.getNet(), layer) for iterm in source.getInst().getITerms()
                     if iterm.isInputSignal() and iterm.getNet() is not None]
            if parts and all(part is not None for part in parts):
                result = frozenset().union(*parts)
    support_memo[key] = result
    return result


gated_pins = {"sg13g2_nor2_1": {"A", "B"}, "sg13g2_nor2_2": {"A", "B"}, "sg13g2_nor2b_1": {"A"},
              "sg13g2_nor2b_2": {"A"}, "sg13g2_a21oi_1": {"A1", "A2"}, "sg13g2_a21oi_2": {"A1", "A2"},
              "sg13g2_a221oi_1": {"A1", "A2", "B1", "B2"}}
for layer in range(4):
    frontier = [block.findNet(name) for name in word_bits[layer]]
    seen = set()
    consumers = {}
    while frontier:
        net = frontier.pop()
        for iterm in loads(net):
            inst = iterm.getInst()
            if is_register(inst) or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet()]
            for output in outputs:
                if support(output, layer) is not None:
                    frontier.append(output)
                    continue
                pure = {i.getMTerm().getName(): support(i.getNet(), layer) for i in inst.getITerms()
                        if i.isInputSignal() and i.getNet() is not None and support(i.getNet(), layer)}
                if any(len(bits) > 1 for bits in pure.values()):
                    consumers[inst.getName()] = (inst, pure)
    if not consumers:
        fail(f"layer {layer}: no null-word term found")
    for name, (inst, pure) in sorted(consumers.items()):
        kind = cell(inst)
        pins = set(pure)
        if kind not in gated_pins or not pins <= gated_pins[kind]:
            fail(f"layer {layer}: {name} ({kind}) takes the word on {sorted(pins)}")
        if frozenset().union(*pure.values()) != frozenset(word_bits[layer]):
            fail(f"layer {layer}: {name} does not see all 32 word bits")
        output = pin_net(inst, "Y")
        inverter = take_spare("sg13g2_inv_2", center(inst), f"layer {layer} null-word term at {name}")
        gate = take_spare("sg13g2_nor2_2", center(inverter), f"layer {layer} mask gate at {name}")
        unmasked = new_net(f"layer_mask_term_{layer}_{len(used)}")
        inverted = new_net(f"layer_mask_term_{layer}_{len(used)}_n")
        connect(inst, "Y", unmasked)
        connect(inverter, "A", unmasked)
        connect(inverter, "Y", inverted)
        connect(gate, "A", inverted)
        connect(gate, "B", pin_net(masks[layer], "Q"))
        connect(gate, "Y", output)

# Wires of the changed nets
cleared = 0
for net in changed.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
        cleared += 1
design.evalTclString("global_route -end_incremental")
say(f"nets rerouted: {len(changed)} ({cleared} had wires)")
say(f"spares used: {len(used)}")

# Chains walked from their first flop, in the format of the placement's chain report
chains = []
with open(os.environ["ECO_CHAINS"]) as base:
    for line in base:
        match = re.match(r"chain (\d+): clock (\S+), (\d+) flops, from (\S+) to (\S+)", line)
        if not match:
            fail(f"unread chain report line: {line.strip()}")
        number, clock, length, first, last = match.groups()
        inst = block.findInst(first)
        count = 1
        while inst is not None and inst.getName() != last:
            step = scan_successor(inst)
            inst = step.getInst() if step is not None else None
            count += 1
        if inst is None:
            fail(f"chain {number} does not reach {last} from {first}, stopped after {count - 1} flops")
        chains.append(f"chain {number}: clock {clock}, {count} flops, from {first} to {last}")
        if count != int(length):
            say(f"chain {number}: {length} flops before the change, {count} after")
with open(os.path.join(reports, "4_2_chains.txt"), "w") as out:
    out.write("\n".join(chains) + "\n")

# Slack through the new cells, the worst of both corners, on placement estimates of every net
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString("set_propagated_clock [all_clocks]")
design.evalTclString("estimate_parasitics -placement")
for inst in used:
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
    pin = f"{inst.getName()}/{output.getMTerm().getName()}"
    slacks = design.evalTclString(
        f"list [get_property [get_pins {{{pin}}}] slack_max] [get_property [get_pins {{{pin}}}] slack_min]")
    say(f"slack at {pin}: setup and hold {slacks} ns, estimated")

design.evalTclString("report_check_types -max_slew -max_capacitance -max_fanout -violators")
design.evalTclString(f"write_db {os.path.join(level, '6_1_eco.odb')}")
with open(os.path.join(level, "used_spares.txt"), "w") as out:
    out.write("".join(f"{inst.getName()}\n" for inst in used))
with open(os.path.join(reports, "eco_layer_mask.txt"), "w") as out:
    out.write("\n".join(log) + "\n\nnets rerouted:\n")
    out.write("".join(f"  {name}\n" for name in sorted(changed)))
