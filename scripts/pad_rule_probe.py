# ============================================================================
# pad_rule_probe.py : kit pad pairs for the pad exit-length rule
# ============================================================================

import os

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "gds")
OUTPUT = os.environ["PROBE_DIR"]

# I/O cells of the chip's ring
PAD_CELLS = ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_IOPadVdd", "sg13g2_IOPadVss",
             "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")

# The flow's bond pad sits below the I/O cell's pad edge, as the ring script
# places it (5 um in, 70 um down). The kit's own bond pad cell, an octagon of
# 68 um with its stack from Metal3, overlaps that edge by 0.5 um.
BOND_OFFSET = (5.0, -70.0)
KIT_PAD_DIAMETER = "68u"
KIT_PAD_OVERLAP = 0.5


def flow_pair(name):
    layout = pya.Layout()
    layout.read(os.path.join(PLATFORM, "sg13g2_io.gds"))
    layout.read(os.path.join(PLATFORM, "bondpad_70x70.gds"))
    top = layout.create_cell("probe")
    top.insert(pya.DCellInstArray(layout.cell(name).cell_index(), pya.DTrans(0.0, 0.0)))
    top.insert(pya.DCellInstArray(layout.cell("bondpad_70x70").cell_index(), pya.DTrans(*BOND_OFFSET)))
    layout.write(os.path.join(OUTPUT, "flow_%s.gds" % name))


def kit_pair(name):
    layout = pya.Layout()
    layout.technology_name = "sg13g2"
    library = pya.Library.library_by_name("SG13_dev")
    declaration = library.layout().pcell_declaration("bondpad")
    parameters = {p.name: p.default for p in declaration.get_parameters()}
    parameters["diameter"] = KIT_PAD_DIAMETER
    pad = layout.cell(layout.add_pcell_variant(library, declaration.id(), parameters))

    io_layout = pya.Layout()
    io_layout.read(os.path.join(PLATFORM, "sg13g2_io.gds"))
    io_cell = layout.create_cell(name)
    io_cell.copy_tree(io_layout.cell(name))

    top = layout.create_cell("probe")
    top.insert(pya.DCellInstArray(io_cell.cell_index(), pya.DTrans(0.0, 0.0)))
    box = pad.dbbox()
    shift = pya.DTrans(io_cell.dbbox().center().x - box.center().x, KIT_PAD_OVERLAP - box.top)
    top.insert(pya.DCellInstArray(pad.cell_index(), shift))
    layout.write(os.path.join(OUTPUT, "kit_%s.gds" % name))


for cell in PAD_CELLS:
    flow_pair(cell)
    kit_pair(cell)
