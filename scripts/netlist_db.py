# Opens a database or a Verilog netlist of jalori_rtb in OpenROAD's Python mode
import os

from openroad import Design, Tech

SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The design is only valid while its Tech object lives
_techs = []


def kit_paths():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
            os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(sram, "lef", SRAM + ".lef")]
    libs = [os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(sram, "lib", SRAM + "_typ_1p20V_25C.lib")]
    return lefs, libs


def open_design(path, top="jalori_rtb"):
    """Read an .odb, or a .v netlist linked against the kit's LEF. Returns the Design."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing {path}")
    lefs, libs = kit_paths()
    for name in lefs + libs:
        if not os.path.isfile(name):
            raise FileNotFoundError(f"missing {name}")
    tech = Tech()
    _techs.append(tech)
    for lib in libs:
        tech.readLiberty(lib)
    design = Design(tech)
    if path.endswith(".odb"):
        design.readDb(path)
    else:
        for lef in lefs:
            tech.readLef(lef)
        design.readVerilog(path)
        design.link(top)
    if design.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return design


def clean(name):
    """Instance and net names without the escapes of the database."""
    return name.replace("\\", "")


def driver(net):
    """The output iterm that drives a net, or the input port, or None."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None
