# Writes a netlist of the stitched database in which one scan flop has SCE tied low (run with openroad -python)
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist_db import clean, open_design  # noqa: E402

database, netlist = sys.argv[1:3]
design = open_design(database)
block = design.getBlock()

# The middle scan flop by name, so every run picks the same one
flops = sorted((inst for inst in block.getInsts() if inst.findITerm("SCE") is not None and design.isSequential(inst.getMaster())),
               key=lambda inst: inst.getName())
victim = flops[len(flops) // 2]

low = odb.dbNet_create(block, "scan_selftest_low")
tie = odb.dbInst_create(block, block.getDb().findMaster("sg13g2_tielo"), "scan_selftest_tie")
tie.findITerm("L_LO").connect(low)
victim.findITerm("SCE").disconnect()
victim.findITerm("SCE").connect(low)
print(f"SCE of {clean(victim.getName())} tied low")

design.evalTclString(f"write_verilog {netlist}")
