# XOR of the layers below Metal1 between two GDS files of the chip
#
#   klayout -b -r scripts/check_base_masks.py -rd base=A.gds -rd revised=B.gds -rd report=OUT.txt
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

TOP = "ossining_chip"
THREADS = 4

# Layers below Metal1, by the kit's names
# The device markers (TRANS, SRAM, DigiBnd, Recog and the like) are compared
# with the masks, because they belong to the cells and no metal change moves them.
BELOW_METAL1 = {
    "Activ", "GatPoly", "PolyRes", "Cont", "NWell", "nBuLay", "nBuLayCut", "PWell", "isoNWell",
    "pSD", "nSD", "SalBlock", "ThickGateOx", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD",
    "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL", "RedBuLay", "BiWind", "BasPoly", "EmWind",
    "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "DeepCo", "ColOpen", "ColWind", "Varicap",
    "Substrate", "TRANS", "SRAM", "DigiBnd", "DigiSub", "Recog", "RES", "EdgeSeal",
}
# Metal1 and above, pads and annotation
METAL1_AND_ABOVE = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv", "dfpad",
    "Polimide", "IND", "NoMetFiller", "NoRCX", "NoDRC", "TEXT", "prBoundary",
}
# Annotation purposes draw no mask on any layer
NO_MASK = {"pin", "label", "text", "net", "boundary", "lvs", "noqrc"}

failures = []


def layer_table():
    table = {}
    tables = [os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
              os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp")]
    for path in tables:
        for entry in ElementTree.parse(path).iter("properties"):
            match = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
            name = entry.findtext("name", "")
            if not match or "." not in name:
                continue
            number = (int(match.group(1)), int(match.group(2)))
            if table.setdefault(number, name) != name:
                failures.append("%d/%d is %s and %s in the kit's tables" % (number + (table[number], name)))
    return table


def read(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None or [cell.name for cell in layout.top_cells()] != [TOP]:
        raise RuntimeError("%s: top cell is not %s alone" % (path, TOP))
    layers = {(info.layer, info.datatype): index for index, info in
              ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    return layout, top, layers


def region(top, layers, number, store):
    if number not in layers:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(layers[number]), store)


try:
    table = layer_table()
    base_layout, base_top, base_layers = read(base)
    revised_layout, revised_top, revised_layers = read(revised)
    if base_layout.dbu != revised_layout.dbu:
        failures.append("database units differ")

    # Classify every layer of both files
    compared, skipped = [], []
    for number in sorted(set(base_layers) | set(revised_layers)):
        name = table.get(number, "")
        layer, purpose = (name.split(".", 1) + [""])[:2]
        if layer in METAL1_AND_ABOVE or (purpose in NO_MASK and layer in BELOW_METAL1):
            skipped.append("%s %d/%d" % ((name,) + number))
        elif layer in BELOW_METAL1:
            compared.append((name, number))
        else:
            failures.append("%d/%d not classified (%s)" % (number + (name or "not in the kit's tables",)))

    # XOR per layer
    store = pya.DeepShapeStore()
    store.threads = THREADS
    lines = ["base     %s" % base, "revised  %s" % revised, "",
             "%-22s %-7s %12s %12s %10s" % ("layer", "gds", "base", "revised", "xor")]
    for name, number in compared:
        for layers, label in ((base_layers, "base"), (revised_layers, "revised")):
            if number not in layers:
                failures.append("%s %d/%d missing in %s" % ((name,) + number + (label,)))
        old = region(base_top, base_layers, number, store)
        new = region(revised_top, revised_layers, number, store)
        xor = (old ^ new).count()
        lines.append("%-22s %-7s %12d %12d %10d" % (name, "%d/%d" % number, old.count(), new.count(), xor))
        if xor:
            failures.append("%s %d/%d differs" % ((name,) + number))
    lines += ["", "not compared: " + ", ".join(skipped)]
except Exception as error:
    lines = ["ERROR: %s" % error]
    failures.append("check did not run")

lines.append("BASE MASKS PASS" if not failures else "BASE MASKS FAIL: " + "; ".join(failures))
text = "\n".join(lines) + "\n"
with open(report, "w") as out:
    out.write(text)
print(text, end="")
sys.exit(0 if not failures else 1)
