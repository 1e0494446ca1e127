# Readers for the parts of DEF and LEF files that the checks use
import os
import re


class LayoutError(Exception):
    pass


def kit_lefs():
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    return [os.path.join(lef, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("L", "R", "SL")]


def read_def(path):
    """Units, die box and components of a DEF, up to the end of its components."""
    if not os.path.isfile(path):
        raise LayoutError("no DEF file %s" % path)
    design = {"units": None, "die": None, "components": []}
    declared = None
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    if len(xs) < 2:
                        raise LayoutError("%s: unreadable DIEAREA" % path)
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                design["components"].append(component(statement, path))
                statement = []
    if design["units"] is None or design["die"] is None or declared is None:
        raise LayoutError("%s lacks UNITS, DIEAREA or COMPONENTS" % path)
    if len(design["components"]) != declared:
        raise LayoutError("%s declares %d components and holds %d" % (path, declared, len(design["components"])))
    return design


def component(words, path):
    if words[0] != "-" or len(words) < 3:
        raise LayoutError("%s: unreadable component '%s'" % (path, " ".join(words[:6])))
    entry = {"name": words[1], "master": words[2], "status": None, "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            entry["status"] = word
            entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
            entry["orient"] = words[index + 5]
    return entry


def read_lef_macros(paths):
    """CLASS and SIZE of each macro of the LEF files, by name."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError("no LEF file %s" % path)
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    if not macros:
        raise LayoutError("no macro in %s" % ", ".join(paths))
    return macros
