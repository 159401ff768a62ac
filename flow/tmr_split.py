# nextpnr-ecp5 pre-pack script: gives TMR flip-flops fed from one carry
# chain a LUT of their own where the chain feeds more than one copy.
# Synthesis merges the next-value logic that the three copies share, so a
# copy loaded straight from an adder (load held high, no reset) takes the
# adder's sum bit, and the packer puts each sum bit's first flip-flop in the
# carry cell's slice. One chain then holds flip-flops of two or three copies
# and cannot lie in one band. A buffer LUT in front of every flip-flop of the
# other copies leaves the chain with the flip-flops of one copy only, at the
# cost of one LUT delay on those paths.

COPIES = ("a", "b", "c")


def attribute(cell, name):
    for item in cell.attrs:
        if item.first == name:
            return str(item.second).strip('"')
    return None


def port_net(cell, name):
    for port in cell.ports:
        if port.first == name:
            return port.second.net
    return None


cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

# CHAINS
chain_of = {}
for name, cell in cells.items():
    if cell.type != "CCU2C" or name in chain_of:
        continue
    members, pending = set(), [name]
    while pending:
        current = pending.pop()
        if current in members:
            continue
        members.add(current)
        carry_out = port_net(cells[current], "COUT")
        if carry_out is not None:
            for user in carry_out.users:
                if user.cell.type == "CCU2C" and user.port == "CIN":
                    pending.append(user.cell.name)
        carry_in = port_net(cells[current], "CIN")
        if carry_in is not None and carry_in.driver.cell is not None and carry_in.driver.cell.type == "CCU2C":
            pending.append(carry_in.driver.cell.name)
    for member in members:
        chain_of[member] = min(members)

# FLIP-FLOPS OF EACH CHAIN
fed = {}
for name, cell in cells.items():
    copy = attribute(cell, "tmr_copy")
    if cell.type != "TRELLIS_FF" or copy is None:
        continue
    data = port_net(cell, "DI")
    driver = data.driver.cell if data is not None else None
    if driver is not None and driver.type == "CCU2C" and data.driver.port in ("S0", "S1"):
        fed.setdefault(chain_of[driver.name], []).append((copy, name))

# BUFFERS
buffers = 0
for chain, flops in sorted(fed.items()):
    copies = sorted(set(copy for copy, name in flops))
    if len(copies) < 2:
        continue
    kept = copies[0]
    for copy, name in sorted(flops):
        if copy == kept:
            continue
        flop = cells[name]
        data = port_net(flop, "DI")
        buffered = ctx.createNet(name + "$tmr_split")
        buffer = ctx.createCell(name + "$tmr_split_lut", "LUT4")
        for pin in ("A", "B", "C", "D"):
            buffer.addInput(pin)
        buffer.addOutput("Z")
        buffer.setParam("INIT", "1010101010101010")
        ctx.disconnectPort(name, "DI")
        ctx.connectPort(data.name, buffer.name, "A")
        ctx.connectPort(buffered.name, buffer.name, "Z")
        ctx.connectPort(buffered.name, name, "DI")
        buffers += 1

print("tmr_split: %d carry chains feed more than one copy, %d buffer LUTs" % (
    sum(1 for flops in fed.values() if len(set(copy for copy, name in flops)) > 1), buffers))
