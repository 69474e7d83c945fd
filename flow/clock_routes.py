# run by nextpnr after routing: the wires of every clock net, for the pin-plan checks
with open("clock_routes.txt", "w") as handle:
    for name, net in ctx.nets:
        wires = []
        for wire in net.wires:
            wires.append(str(wire.first))
        wires.sort()
        if any("G_" in wire or "ECLK" in wire or "PLL" in wire for wire in wires):
            driver = net.driver.cell
            bel = str(driver.bel) if driver is not None and driver.bel else "-"
            handle.write(f"{name} {bel} {' '.join(wires)}\n")
