import pya

LAYERS = [
    ("GatPoly", 5, 0),
    ("Cont", 6, 0),
    ("Metal1", 8, 0),
    ("Via1", 19, 0),
    ("Metal2", 10, 0),
    ("Via2", 29, 0),
    ("Metal3", 30, 0),
    ("Via3", 49, 0),
    ("Metal4", 50, 0),
    ("Via4", 66, 0),
    ("Metal5", 67, 0),
]


def extract(layout, cell):
    netlist = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, cell, []))
    regions = {name: netlist.make_layer(layout.layer(layer, datatype), name) for name, layer, datatype in LAYERS}
    names = [name for name, _, _ in LAYERS]
    for name in names:
        netlist.connect(regions[name])
    for lower, upper in zip(names, names[1:]):
        netlist.connect(regions[lower], regions[upper])
    netlist.extract_netlist()
    return netlist, regions


# A net is named by the subcircuit path down to the circuit that holds it,
# because cluster ids repeat in every placement of a subcell.
def probe(netlist, region, x, y):
    path = []
    net = netlist.probe_net(region, pya.DPoint(x, y), path)
    if net is None:
        return "-"
    return ".".join(str(subcircuit.id()) for subcircuit in path) + f"/{net.circuit().name}/{net.cluster_id}"


layout = pya.Layout()
layout.read(gds)
cells = {}
answers = []
with open(requests) as lines:
    for line in lines:
        key, master, layer, x, y = line.split()
        if master not in cells:
            cell = layout.cell(master)
            if cell is None:
                raise RuntimeError(f"cell {master} is not in {gds}")
            cells[master] = extract(layout, cell)
        netlist, regions = cells[master]
        answer = probe(netlist, regions[layer], float(x), float(y)) if layer in regions else "-"
        answers.append(f"{key} {answer}\n")

with open(output, "w") as result:
    result.writelines(answers)
