import argparse
import os
import sys

import klayout.db as db

RVT = "_ASAP7_75t_R"
LVT = "_ASAP7_75t_L"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SITE_UM = 0.054


def logic_instances(layout, top, suffixes):
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.endswith(suffixes) and not name.startswith(PHYSICAL_ONLY):
            yield instance, name


def where(instance, dbu):
    return "(%.3f, %.3f)" % (instance.trans.disp.x * dbu, instance.trans.disp.y * dbu)


# MOVE
def move_cell(layout, top, master):
    for instance, name in logic_instances(layout, top, (RVT, LVT)):
        if master and name != master:
            continue
        before = where(instance, layout.dbu)
        shift = db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0))
        instance.transform(shift)
        return "moved %s at %s one site east to %s" % (name, before, where(instance, layout.dbu))
    sys.exit("plant mask fault: no standard cell%s in %s" % (" " + master if master else "", top.name))


# VT SWAP
# The twin is taken from the layout when the design already uses it, else from the kit's LVT library.
def swap_vt(layout, top, master, lvt_library):
    for instance, name in logic_instances(layout, top, (RVT,)):
        if master and name != master:
            continue
        twin_name = name[:-len(RVT)] + LVT
        twin = layout.cell(twin_name)
        origin = "already in the layout"
        if twin is None:
            if not os.path.isfile(lvt_library):
                sys.exit("plant mask fault: LVT library %s is missing" % lvt_library)
            library = db.Layout()
            library.read(lvt_library)
            source = library.cell(twin_name)
            if source is None:
                sys.exit("plant mask fault: %s has no cell %s" % (lvt_library, twin_name))
            twin = layout.create_cell(twin_name)
            twin.copy_tree(source)
            origin = "copied from %s" % lvt_library
        instance.cell_index = twin.cell_index()
        return "replaced %s at %s by %s (%s)" % (name, where(instance, layout.dbu), twin_name, origin)
    sys.exit("plant mask fault: no RVT cell%s in %s" % (" " + master if master else "", top.name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("move", "vt"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="vblk_xlat")
    parser.add_argument("--master", help="change an instance of this cell instead of the first one found")
    parser.add_argument("--lvt-gds", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds"))
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.source)
    top = layout.cell(options.top)
    if top is None:
        sys.exit("plant mask fault: no cell %s in %s" % (options.top, options.source))
    if options.kind == "move":
        change = move_cell(layout, top, options.master)
    else:
        change = swap_vt(layout, top, options.master, options.lvt_gds)

    writer = db.SaveLayoutOptions()
    writer.gds2_write_timestamps = False
    layout.write(options.target, writer)
    print("plant mask fault: %s, written %s" % (change, options.target))


if __name__ == "__main__":
    main()
