# Two small layouts for the strict antenna check (make antenna-probe): an sg13g2_inv_1 whose input
# carries 400 um of Metal2 (cumulative Metal2 ratio about 330 against the limit of 200), and the
# same with an sg13g2_antennanp joined to that Metal2 beside the gate, which protects it.
# Run: klayout -b -r tests/antenna/probe.py -rd stdcell_gds=GDS -rd out_dir=DIR
import os
import pya

stdcell_gds = globals()["stdcell_gds"]
out_dir = globals()["out_dir"]
METAL2 = (10, 0)
VIA1 = (19, 0)


def probe(name, with_diode):
    layout = pya.Layout()
    layout.read(stdcell_gds)
    layout.dbu = 0.001
    top = layout.create_cell(name)
    inv = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    top.insert(pya.DCellInstArray(inv.cell_index(), pya.DTrans(0, 0)))
    m2 = top.shapes(layout.layer(*METAL2))
    v1 = top.shapes(layout.layer(*VIA1))
    # Via1 on the inverter's input pin (Metal1 0.31-0.625 x 1.52-1.85), then Metal2 along x.
    v1.insert(pya.DBox(0.37, 1.59, 0.56, 1.78))
    m2.insert(pya.DBox(0.27, 1.585, 400.27, 1.785))
    if with_diode:
        # The diode's pin A has Metal1 at 0.38-0.63 x 1.13-2.68; its Via1 lies under the same Metal2.
        top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(10.08, 0)))
        v1.insert(pya.DBox(10.08 + 0.41, 1.59, 10.08 + 0.60, 1.78))
    options = pya.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out_dir, name + ".gds"), options)


os.makedirs(out_dir, exist_ok=True)
probe("antenna_bad", False)
probe("antenna_good", True)
