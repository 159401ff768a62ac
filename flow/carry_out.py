# nextpnr-ecp5 pre-pack script: disconnects the carry output of every CCU2C
# whose net has no load. Synthesis leaves the last carry of a counter or an
# adder on a named net with no load, and the packer still gives each such
# chain a feed-out cell of its own, two logic cells that drive nothing
# (557 chains in the whole design of 6dee644).

dropped = 0
for name, cell in ctx.cells:
    if cell.type != "CCU2C":
        continue
    for port in cell.ports:
        if port.first == "COUT" and port.second.net is not None and len(port.second.net.users) == 0:
            ctx.disconnectPort(name, "COUT")
            dropped += 1
            break
print("carry_out: %d carry outputs without a load disconnected" % dropped)
